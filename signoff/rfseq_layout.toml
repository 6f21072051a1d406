# the supply is fed only where the met4 straps meet the met5 pins at the north and south edges;
# the points are written by flow/power_sources.py from the final DEF
[power]
sources.vccd1 = [
    ["met5", 37.26, 38.08], ["met5", 64.40, 38.08], ["met5", 91.54, 38.08], ["met5", 118.68, 38.08],
    ["met5", 145.82, 38.08], ["met5", 172.96, 38.08], ["met5", 200.10, 38.08], ["met5", 227.24, 38.08],
    ["met5", 254.38, 38.08], ["met5", 281.52, 38.08], ["met5", 308.66, 38.08], ["met5", 335.80, 38.08],
    ["met5", 362.94, 38.08], ["met5", 390.08, 38.08], ["met5", 417.22, 38.08], ["met5", 444.36, 38.08],
    ["met5", 471.50, 38.08], ["met5", 498.64, 38.08], ["met5", 525.78, 38.08], ["met5", 552.92, 38.08],
    ["met5", 580.06, 38.08], ["met5", 607.20, 38.08], ["met5", 634.34, 38.08], ["met5", 661.48, 38.08],
    ["met5", 688.62, 38.08], ["met5", 715.76, 38.08], ["met5", 742.90, 38.08], ["met5", 770.04, 38.08],
    ["met5", 797.18, 38.08], ["met5", 824.32, 38.08], ["met5", 851.46, 38.08], ["met5", 878.60, 38.08],
    ["met5", 905.74, 38.08], ["met5", 932.88, 38.08], ["met5", 960.02, 38.08], ["met5", 987.16, 38.08],
    ["met5", 1014.30, 38.08], ["met5", 1041.44, 38.08], ["met5", 1068.58, 38.08], ["met5", 1095.72, 38.08],
    ["met5", 1122.86, 38.08], ["met5", 1150.00, 38.08], ["met5", 1177.14, 38.08], ["met5", 1204.28, 38.08],
    ["met5", 1231.42, 38.08], ["met5", 1258.56, 38.08], ["met5", 1285.70, 38.08], ["met5", 1312.84, 38.08],
    ["met5", 1339.98, 38.08], ["met5", 1367.12, 38.08], ["met5", 1394.26, 38.08], ["met5", 1421.40, 38.08],
    ["met5", 1448.54, 38.08], ["met5", 1475.68, 38.08], ["met5", 1502.82, 38.08], ["met5", 1529.96, 38.08],
    ["met5", 1557.10, 38.08], ["met5", 1584.24, 38.08], ["met5", 1611.38, 38.08], ["met5", 1638.52, 38.08],
    ["met5", 1665.66, 38.08], ["met5", 1692.80, 38.08], ["met5", 1719.94, 38.08], ["met5", 1747.08, 38.08],
    ["met5", 1774.22, 38.08], ["met5", 1801.36, 38.08], ["met5", 1828.50, 38.08], ["met5", 1855.64, 38.08],
    ["met5", 1882.78, 38.08], ["met5", 1909.92, 38.08], ["met5", 1937.06, 38.08], ["met5", 1964.20, 38.08],
    ["met5", 1991.34, 38.08], ["met5", 2018.48, 38.08], ["met5", 2045.62, 38.08], ["met5", 2072.76, 38.08],
    ["met5", 2099.90, 38.08], ["met5", 2127.04, 38.08], ["met5", 2154.18, 38.08], ["met5", 2181.32, 38.08],
    ["met5", 2208.46, 38.08], ["met5", 2235.60, 38.08], ["met5", 2262.74, 38.08], ["met5", 2289.88, 38.08],
    ["met5", 2317.02, 38.08], ["met5", 2344.16, 38.08], ["met5", 2371.30, 38.08], ["met5", 2398.44, 38.08],
    ["met5", 2425.58, 38.08], ["met5", 2452.72, 38.08], ["met5", 2479.86, 38.08], ["met5", 2507.00, 38.08],
    ["met5", 2534.14, 38.08], ["met5", 2561.28, 38.08], ["met5", 2588.42, 38.08], ["met5", 2615.56, 38.08],
    ["met5", 2642.70, 38.08], ["met5", 2669.84, 38.08], ["met5", 2696.98, 38.08], ["met5", 2724.12, 38.08],
    ["met5", 2751.26, 38.08], ["met5", 2778.40, 38.08], ["met5", 2805.54, 38.08], ["met5", 2832.68, 38.08],
    ["met5", 2859.82, 38.08], ["met5", 2886.96, 38.08], ["met5", 2914.10, 38.08], ["met5", 2941.24, 38.08],
    ["met5", 2968.38, 38.08], ["met5", 2995.52, 38.08], ["met5", 3022.66, 38.08], ["met5", 37.26, 2241.28],
    ["met5", 64.40, 2241.28], ["met5", 91.54, 2241.28], ["met5", 118.68, 2241.28], ["met5", 145.82, 2241.28],
    ["met5", 172.96, 2241.28], ["met5", 200.10, 2241.28], ["met5", 227.24, 2241.28], ["met5", 254.38, 2241.28],
    ["met5", 281.52, 2241.28], ["met5", 308.66, 2241.28], ["met5", 335.80, 2241.28], ["met5", 362.94, 2241.28],
    ["met5", 390.08, 2241.28], ["met5", 417.22, 2241.28], ["met5", 444.36, 2241.28], ["met5", 471.50, 2241.28],
    ["met5", 498.64, 2241.28], ["met5", 525.78, 2241.28], ["met5", 552.92, 2241.28], ["met5", 580.06, 2241.28],
    ["met5", 607.20, 2241.28], ["met5", 634.34, 2241.28], ["met5", 661.48, 2241.28], ["met5", 688.62, 2241.28],
    ["met5", 715.76, 2241.28], ["met5", 742.90, 2241.28], ["met5", 770.04, 2241.28], ["met5", 797.18, 2241.28],
    ["met5", 824.32, 2241.28], ["met5", 851.46, 2241.28], ["met5", 878.60, 2241.28], ["met5", 905.74, 2241.28],
    ["met5", 932.88, 2241.28], ["met5", 960.02, 2241.28], ["met5", 987.16, 2241.28], ["met5", 1014.30, 2241.28],
    ["met5", 1041.44, 2241.28], ["met5", 1068.58, 2241.28], ["met5", 1095.72, 2241.28], ["met5", 1122.86, 2241.28],
    ["met5", 1150.00, 2241.28], ["met5", 1177.14, 2241.28], ["met5", 1204.28, 2241.28], ["met5", 1231.42, 2241.28],
    ["met5", 1258.56, 2241.28], ["met5", 1285.70, 2241.28], ["met5", 1312.84, 2241.28], ["met5", 1339.98, 2241.28],
    ["met5", 1367.12, 2241.28], ["met5", 1394.26, 2241.28], ["met5", 1421.40, 2241.28], ["met5", 1448.54, 2241.28],
    ["met5", 1475.68, 2241.28], ["met5", 1502.82, 2241.28], ["met5", 1529.96, 2241.28], ["met5", 1557.10, 2241.28],
    ["met5", 1584.24, 2241.28], ["met5", 1611.38, 2241.28], ["met5", 1638.52, 2241.28], ["met5", 1665.66, 2241.28],
    ["met5", 1692.80, 2241.28], ["met5", 1719.94, 2241.28], ["met5", 1747.08, 2241.28], ["met5", 1774.22, 2241.28],
    ["met5", 1801.36, 2241.28], ["met5", 1828.50, 2241.28], ["met5", 1855.64, 2241.28], ["met5", 1882.78, 2241.28],
    ["met5", 1909.92, 2241.28], ["met5", 1937.06, 2241.28], ["met5", 1964.20, 2241.28], ["met5", 1991.34, 2241.28],
    ["met5", 2018.48, 2241.28], ["met5", 2045.62, 2241.28], ["met5", 2072.76, 2241.28], ["met5", 2099.90, 2241.28],
    ["met5", 2127.04, 2241.28], ["met5", 2154.18, 2241.28], ["met5", 2181.32, 2241.28], ["met5", 2208.46, 2241.28],
    ["met5", 2235.60, 2241.28], ["met5", 2262.74, 2241.28], ["met5", 2289.88, 2241.28], ["met5", 2317.02, 2241.28],
    ["met5", 2344.16, 2241.28], ["met5", 2371.30, 2241.28], ["met5", 2398.44, 2241.28], ["met5", 2425.58, 2241.28],
    ["met5", 2452.72, 2241.28], ["met5", 2479.86, 2241.28], ["met5", 2507.00, 2241.28], ["met5", 2534.14, 2241.28],
    ["met5", 2561.28, 2241.28], ["met5", 2588.42, 2241.28], ["met5", 2615.56, 2241.28], ["met5", 2642.70, 2241.28],
    ["met5", 2669.84, 2241.28], ["met5", 2696.98, 2241.28], ["met5", 2724.12, 2241.28], ["met5", 2751.26, 2241.28],
    ["met5", 2778.40, 2241.28], ["met5", 2805.54, 2241.28], ["met5", 2832.68, 2241.28], ["met5", 2859.82, 2241.28],
    ["met5", 2886.96, 2241.28], ["met5", 2914.10, 2241.28], ["met5", 2941.24, 2241.28], ["met5", 2968.38, 2241.28],
    ["met5", 2995.52, 2241.28], ["met5", 3022.66, 2241.28],
]
sources.vssd1 = [
    ["met5", 23.69, 24.48], ["met5", 50.83, 24.48], ["met5", 77.97, 24.48], ["met5", 105.11, 24.48],
    ["met5", 132.25, 24.48], ["met5", 159.39, 24.48], ["met5", 186.53, 24.48], ["met5", 213.67, 24.48],
    ["met5", 240.81, 24.48], ["met5", 267.95, 24.48], ["met5", 295.09, 24.48], ["met5", 322.23, 24.48],
    ["met5", 349.37, 24.48], ["met5", 376.51, 24.48], ["met5", 403.65, 24.48], ["met5", 430.79, 24.48],
    ["met5", 457.93, 24.48], ["met5", 485.07, 24.48], ["met5", 512.21, 24.48], ["met5", 539.35, 24.48],
    ["met5", 566.49, 24.48], ["met5", 593.63, 24.48], ["met5", 620.77, 24.48], ["met5", 647.91, 24.48],
    ["met5", 675.05, 24.48], ["met5", 702.19, 24.48], ["met5", 729.33, 24.48], ["met5", 756.47, 24.48],
    ["met5", 783.61, 24.48], ["met5", 810.75, 24.48], ["met5", 837.89, 24.48], ["met5", 865.03, 24.48],
    ["met5", 892.17, 24.48], ["met5", 919.31, 24.48], ["met5", 946.45, 24.48], ["met5", 973.59, 24.48],
    ["met5", 1000.73, 24.48], ["met5", 1027.87, 24.48], ["met5", 1055.01, 24.48], ["met5", 1082.15, 24.48],
    ["met5", 1109.29, 24.48], ["met5", 1136.43, 24.48], ["met5", 1163.57, 24.48], ["met5", 1190.71, 24.48],
    ["met5", 1217.85, 24.48], ["met5", 1244.99, 24.48], ["met5", 1272.13, 24.48], ["met5", 1299.27, 24.48],
    ["met5", 1326.41, 24.48], ["met5", 1353.55, 24.48], ["met5", 1380.69, 24.48], ["met5", 1407.83, 24.48],
    ["met5", 1434.97, 24.48], ["met5", 1462.11, 24.48], ["met5", 1489.25, 24.48], ["met5", 1516.39, 24.48],
    ["met5", 1543.53, 24.48], ["met5", 1570.67, 24.48], ["met5", 1597.81, 24.48], ["met5", 1624.95, 24.48],
    ["met5", 1652.09, 24.48], ["met5", 1679.23, 24.48], ["met5", 1706.37, 24.48], ["met5", 1733.51, 24.48],
    ["met5", 1760.65, 24.48], ["met5", 1787.79, 24.48], ["met5", 1814.93, 24.48], ["met5", 1842.07, 24.48],
    ["met5", 1869.21, 24.48], ["met5", 1896.35, 24.48], ["met5", 1923.49, 24.48], ["met5", 1950.63, 24.48],
    ["met5", 1977.77, 24.48], ["met5", 2004.91, 24.48], ["met5", 2032.05, 24.48], ["met5", 2059.19, 24.48],
    ["met5", 2086.33, 24.48], ["met5", 2113.47, 24.48], ["met5", 2140.61, 24.48], ["met5", 2167.75, 24.48],
    ["met5", 2194.89, 24.48], ["met5", 2222.03, 24.48], ["met5", 2249.17, 24.48], ["met5", 2276.31, 24.48],
    ["met5", 2303.45, 24.48], ["met5", 2330.59, 24.48], ["met5", 2357.73, 24.48], ["met5", 2384.87, 24.48],
    ["met5", 2412.01, 24.48], ["met5", 2439.15, 24.48], ["met5", 2466.29, 24.48], ["met5", 2493.43, 24.48],
    ["met5", 2520.57, 24.48], ["met5", 2547.71, 24.48], ["met5", 2574.85, 24.48], ["met5", 2601.99, 24.48],
    ["met5", 2629.13, 24.48], ["met5", 2656.27, 24.48], ["met5", 2683.41, 24.48], ["met5", 2710.55, 24.48],
    ["met5", 2737.69, 24.48], ["met5", 2764.83, 24.48], ["met5", 2791.97, 24.48], ["met5", 2819.11, 24.48],
    ["met5", 2846.25, 24.48], ["met5", 2873.39, 24.48], ["met5", 2900.53, 24.48], ["met5", 2927.67, 24.48],
    ["met5", 2954.81, 24.48], ["met5", 2981.95, 24.48], ["met5", 3009.09, 24.48], ["met5", 3036.23, 24.48],
    ["met5", 23.69, 2227.68], ["met5", 50.83, 2227.68], ["met5", 77.97, 2227.68], ["met5", 105.11, 2227.68],
    ["met5", 132.25, 2227.68], ["met5", 159.39, 2227.68], ["met5", 186.53, 2227.68], ["met5", 213.67, 2227.68],
    ["met5", 240.81, 2227.68], ["met5", 267.95, 2227.68], ["met5", 295.09, 2227.68], ["met5", 322.23, 2227.68],
    ["met5", 349.37, 2227.68], ["met5", 376.51, 2227.68], ["met5", 403.65, 2227.68], ["met5", 430.79, 2227.68],
    ["met5", 457.93, 2227.68], ["met5", 485.07, 2227.68], ["met5", 512.21, 2227.68], ["met5", 539.35, 2227.68],
    ["met5", 566.49, 2227.68], ["met5", 593.63, 2227.68], ["met5", 620.77, 2227.68], ["met5", 647.91, 2227.68],
    ["met5", 675.05, 2227.68], ["met5", 702.19, 2227.68], ["met5", 729.33, 2227.68], ["met5", 756.47, 2227.68],
    ["met5", 783.61, 2227.68], ["met5", 810.75, 2227.68], ["met5", 837.89, 2227.68], ["met5", 865.03, 2227.68],
    ["met5", 892.17, 2227.68], ["met5", 919.31, 2227.68], ["met5", 946.45, 2227.68], ["met5", 973.59, 2227.68],
    ["met5", 1000.73, 2227.68], ["met5", 1027.87, 2227.68], ["met5", 1055.01, 2227.68], ["met5", 1082.15, 2227.68],
    ["met5", 1109.29, 2227.68], ["met5", 1136.43, 2227.68], ["met5", 1163.57, 2227.68], ["met5", 1190.71, 2227.68],
    ["met5", 1217.85, 2227.68], ["met5", 1244.99, 2227.68], ["met5", 1272.13, 2227.68], ["met5", 1299.27, 2227.68],
    ["met5", 1326.41, 2227.68], ["met5", 1353.55, 2227.68], ["met5", 1380.69, 2227.68], ["met5", 1407.83, 2227.68],
    ["met5", 1434.97, 2227.68], ["met5", 1462.11, 2227.68], ["met5", 1489.25, 2227.68], ["met5", 1516.39, 2227.68],
    ["met5", 1543.53, 2227.68], ["met5", 1570.67, 2227.68], ["met5", 1597.81, 2227.68], ["met5", 1624.95, 2227.68],
    ["met5", 1652.09, 2227.68], ["met5", 1679.23, 2227.68], ["met5", 1706.37, 2227.68], ["met5", 1733.51, 2227.68],
    ["met5", 1760.65, 2227.68], ["met5", 1787.79, 2227.68], ["met5", 1814.93, 2227.68], ["met5", 1842.07, 2227.68],
    ["met5", 1869.21, 2227.68], ["met5", 1896.35, 2227.68], ["met5", 1923.49, 2227.68], ["met5", 1950.63, 2227.68],
    ["met5", 1977.77, 2227.68], ["met5", 2004.91, 2227.68], ["met5", 2032.05, 2227.68], ["met5", 2059.19, 2227.68],
    ["met5", 2086.33, 2227.68], ["met5", 2113.47, 2227.68], ["met5", 2140.61, 2227.68], ["met5", 2167.75, 2227.68],
    ["met5", 2194.89, 2227.68], ["met5", 2222.03, 2227.68], ["met5", 2249.17, 2227.68], ["met5", 2276.31, 2227.68],
    ["met5", 2303.45, 2227.68], ["met5", 2330.59, 2227.68], ["met5", 2357.73, 2227.68], ["met5", 2384.87, 2227.68],
    ["met5", 2412.01, 2227.68], ["met5", 2439.15, 2227.68], ["met5", 2466.29, 2227.68], ["met5", 2493.43, 2227.68],
    ["met5", 2520.57, 2227.68], ["met5", 2547.71, 2227.68], ["met5", 2574.85, 2227.68], ["met5", 2601.99, 2227.68],
    ["met5", 2629.13, 2227.68], ["met5", 2656.27, 2227.68], ["met5", 2683.41, 2227.68], ["met5", 2710.55, 2227.68],
    ["met5", 2737.69, 2227.68], ["met5", 2764.83, 2227.68], ["met5", 2791.97, 2227.68], ["met5", 2819.11, 2227.68],
    ["met5", 2846.25, 2227.68], ["met5", 2873.39, 2227.68], ["met5", 2900.53, 2227.68], ["met5", 2927.67, 2227.68],
    ["met5", 2954.81, 2227.68], ["met5", 2981.95, 2227.68], ["met5", 3009.09, 2227.68], ["met5", 3036.23, 2227.68],
]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets; the core-net transition limit of the SDC holds there"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# drivers and loads, which the requirements leave to the specification
[[timing.port]]
name = ["m_axis_*"]
load_ff = 10
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "*"
load_ff = 20
driver = "sky130_fd_sc_hd__buf_2"

# scan ports in functional mode, at the share of the period that they have in shift mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

# shift mode: scan ports, and the functional budgets kept
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["seq_*"]
modes = ["shift"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["unblank*", "acq_marker"]
modes = ["shift"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# resets, asserted asynchronously and released through two flops in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and clears both flops of the core synchronizer, which releases the output stage and the rest of the core at the second core_clk edge after the pin rises"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_reset_sync.first"]
modes = ["func"]
reason = "host_rst_n is asynchronous at the pin and is released through the host synchronizer"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and memory word is 32 bits wide, so bits 1:0 of the byte address are ignored, as the interface description states"

# release 1.1: the power that follows the design at the workload (cells and the macros' views), with
# every SRAM port clock gated: release 1.0's power outside the macros (21.7 mW), the gated ports (0.38 mW,
# 2.22 mW a port scaled by its clocked cycles in the workload run), the macros' leakage (0.18 mW) and the
# new gates (0.05 mW), plus 20% (run record SRAM clock gating, corrected estimate). power_mw is not
# bounded: it adds the limits' power.macro_mw, a fixed 5 mW for each macro that does not follow the clocks.
[[goal]]
figure = "computed_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"
max = 26.77

# the readies change at the falling edge of host_clk, half a host cycle before the edge that samples them,
# so their flops take host_clk from its pin, ahead of the tree
[[timing.offset]]
name = ["u_host.write_open*", "u_host.read_open*"]
reason = "the AXI4-Lite ready flops switch on the falling edge of host_clk, when the core domain enters reset at the core edge between two host edges, and have half a host cycle less than the port budget to the port; they are clocked from the host_clk pin, ahead of the tree"
