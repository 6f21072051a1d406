# A bad input for scripts/check_floorplan.py, made from the placed DEF of the flow:
#   sed -f tests/cases/floorplan/rotated_bank.sed build/flow/orfs/results/sky130hd/rfseq/base/3_place.def > build/flow/rotated_bank.def
# It turns u_bank5 from MX (FS in DEF) to R90 (W) and moves scan_out[3] to the west edge at the same height.
# The check must fail on the orientation and on the pin side.
/^ *- u_bank5[.]u_macro sky130_sram/s/) FS ;/) W ;/
/^ *- scan_out\[3\] + NET/,/;/s/PLACED ( [0-9]* /PLACED ( 400 /
