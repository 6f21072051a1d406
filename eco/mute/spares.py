#!/usr/bin/env python3
"""Writes eco/mute/spares.tsv: the channel mute's logic cell by cell, each on a named spare cell.

The logic follows the RTL patch eco/mute/rtl.patch. A net is either a new one (mute_*), a tie net of a
spare group, or the net that a pin of the start database is on (INSTANCE/PIN). Copies of existing signals
(buffers and inverters of release 1.2) are named where the original net runs far from the spare. Run from
the project's root on the routed base layout of release 1.2:

    python3 eco/mute/spares.py --spares build/flow/orfs/results/sky130hd/rfseq/base/spare_cells.tsv \\
        --def build/flow/final/6_final.def --out eco/mute/spares.tsv
"""
import argparse
import csv
import re


def register(name):
    return name + "$_DFF_P_/Q"


# one group for each bit of the field, with its host-domain flop, near the read data logic where it can
# be. Groups g40 and g41 over the host registers lie in logic so dense that the router found more nets
# than tracks around them, so g05 and g08 to g14 serve as well; g41 only clears the bits.
BIT_GROUPS = [("spare_g05", "flop1"), ("spare_g09", "flop1"), ("spare_g39", "flop0"), ("spare_g43", "flop1"),
              ("spare_g13", "flop1"), ("spare_g08", "flop1"), ("spare_g42", "flop0"), ("spare_g14", "flop1")]

# groups east of the read data logic, whose select comes on a wire of its own
EAST_GROUPS = {"spare_g43", "spare_g13", "spare_g42", "spare_g14"}

# the copy of ACCESS_DATA nearest to each bit's group
DATA_COPY = ["rebuffer2587/Y", "rebuffer2700/Y", "rebuffer6614/X", "rebuffer6616/X", "rebuffer2832/X",
             "rebuffer2843/X", "rebuffer2854/X", "rebuffer6617/Y"]

# read data bits 2 and 5 reach their register through a hold buffer beside it: the read-back goes in
# ahead of that buffer, so that the spare gate reads a net driven near the read data logic
READ_INTO = {2: ("hold7917", "A"), 5: ("hold7913", "A")}


def logic():
    """(cell, {pin: net}, output pin, output net, purpose) of each cell of the fix"""
    cells = []
    moves = []

    def add(cell, pins, output, net, purpose):
        cells.append((cell, pins, output, net, purpose))

    # address decode by the host registers at the west edge: word 7 (byte address 0x001C) while an access
    # is valid. _22222_ already decodes address bits 7, 10, 11 and 13 to 15 low, _22227_ inverts bit 4,
    # rebuffer2580 and rebuffer2583 invert bits 5 and 6. Group g01 forms the word decode, g00 joins it
    # with the access valid; nets between the two groups leave through inverters, and each group's
    # buffer sends the select to one half of the bits.
    address = {k: register(f"u_host.access_address[{k}]") for k in (2, 3, 8, 9, 12)}
    add("spare_g01_nor0", {"A": address[8], "B": address[9]}, "Y", "mute_a89", "address bits 8 and 9 low")
    add("spare_g01_nand0", {"A": "mute_a89", "B": "_22222_/X"}, "Y", "mute_upper_n",
        "address bits 7 to 11, 13 to 15 low, inverted")
    add("spare_g01_nor1", {"A": "mute_upper_n", "B": address[12]}, "Y", "mute_upper", "address bits 7 to 15 low")
    add("spare_g01_nand1", {"A": address[2], "B": address[3]}, "Y", "mute_a23_n", "address bits 2 and 3 not both high")
    add("spare_g01_oai", {"A1": "mute_a23_n", "A2": "_22227_/Y", "B1": "spare_g01_one"}, "Y", "mute_a234",
        "address bits 2 to 4 high (a NOR with B1 high)")
    add("spare_g01_aoi", {"A1": "mute_upper", "A2": "mute_a234", "B1": "spare_g01_zero"}, "Y", "mute_word_n",
        "address bits 2 to 4 high and 7 to 15 low, inverted (a NAND with B1 low)")
    add("spare_g01_inv0", {"A": "mute_word_n"}, "Y", "mute_word", "the same, to g00")
    add("spare_g00_nand0", {"A": "rebuffer2580/Y", "B": "rebuffer2583/Y"}, "Y", "mute_a56_n",
        "address bit 5 or 6 high")
    add("spare_g00_nand1", {"A": "mute_word", "B": "rebuffer721/Y"}, "Y", "mute_high_n",
        "access valid to word 7, bits 5 and 6 aside, inverted")
    add("spare_g00_nor0", {"A": "mute_a56_n", "B": "mute_high_n"}, "Y", "mute_select", "access to MUTE in progress")
    add("spare_g00_buffer", {"A": "mute_select"}, "X", "mute_select_east",
        "access to MUTE, to the bits east of the read data logic")
    add("spare_g00_inv0", {"A": "mute_select"}, "Y", "mute_select_n", "select inverted, to g01")
    add("spare_g01_inv1", {"A": "mute_select_n"}, "Y", "mute_select_g01", "select")
    add("spare_g01_buffer", {"A": "mute_select_g01"}, "X", "mute_select_far",
        "access to MUTE, to the response and the bits west of the read data logic")

    # OKAY in place of DECERR: the response register takes zero while MUTE is accessed
    add("spare_g01_mux", {"A0": "u_host.response[0]$_DFFE_PP0P_/D", "A1": "spare_g01_zero", "S": "mute_select_far"},
        "X", "mute_response_0", "response bit 0 cleared for MUTE")
    add("spare_g00_mux", {"A0": "u_host.response[1]$_DFFE_PP0P_/D", "A1": "spare_g00_zero", "S": "mute_select_far"},
        "X", "mute_response_1", "response bit 1 cleared for MUTE")
    moves.append(("u_host.response[0]$_DFFE_PP0P_", "D", "mute_response_0", "response bit 0 register"))
    moves.append(("u_host.response[1]$_DFFE_PP0P_", "D", "mute_response_1", "response bit 1 register"))

    # the load enable, formed by the bits from the select and the buffered copies of the access's write
    # (rebuffer723) and inverted byte 0 strobe (rebuffer6214), and repeated by the buffer of g40
    add("spare_g43_nand0", {"A": "rebuffer723/X", "B": "mute_select_east"}, "Y", "mute_write_select_n",
        "write to MUTE, inverted")
    add("spare_g43_nor1", {"A": "rebuffer6214/Y", "B": "mute_write_select_n"}, "Y", "mute_load",
        "MUTE load enable: write to MUTE with byte 0 strobed")
    add("spare_g40_buffer", {"A": "mute_load"}, "X", "mute_load_far", "MUTE load enable, to the eight bits")

    # the clear while both domains are in reset: the synchronized resets after the scan bypass, from the
    # buffers rebuffer5192 and load_slew6451 near g41
    add("spare_g41_nor0", {"A": "rebuffer5192/X", "B": "load_slew6451/X"}, "Y", "mute_clear",
        "both domains in reset")
    add("spare_g41_buffer", {"A": "mute_clear"}, "X", "mute_clear_far", "clear, to the eight bits")

    # the bits: load or hold, cleared, read back into the read data register, and a strong buffer for
    # the wire to the output stage
    for bit, (group, flop) in enumerate(BIT_GROUPS):
        q = f"{group}_{flop}/Q"
        if bit in READ_INTO:
            into, pin = READ_INTO[bit]
        else:
            into, pin = f"u_host.s_axi_rdata[{bit}]$_DFF_PP0_", "D"
        add(f"{group}_mux", {"A0": q, "A1": DATA_COPY[bit], "S": "mute_load_far"}, "X", f"mute_hold_{bit}",
            f"bit {bit} load or hold")
        add(f"{group}_inv0", {"A": f"mute_hold_{bit}"}, "Y", f"mute_hold_n_{bit}", f"bit {bit} load or hold inverted")
        add(f"{group}_nor0", {"A": f"mute_hold_n_{bit}", "B": "mute_clear_far"}, "Y", f"mute_next_{bit}",
            f"bit {bit} next state")
        add(f"{group}_{flop}", {"D": f"mute_next_{bit}"}, None, None, f"MUTE bit {bit}")
        add(f"{group}_buffer", {"A": q}, "X", f"mute_far_{bit}", f"MUTE bit {bit} to the output stage")
        add(f"{group}_aoi", {"A1": "mute_select_east" if group in EAST_GROUPS else "mute_select_far", "A2": q,
            "B1": f"{into}/{pin}"},
            "Y", f"mute_read_n_{bit}", f"read data bit {bit} with MUTE, inverted")
        add(f"{group}_inv1", {"A": f"mute_read_n_{bit}"}, "Y", f"mute_read_{bit}", f"read data bit {bit} with MUTE")
        moves.append((into, pin, f"mute_read_{bit}", f"read data bit {bit}, ahead of its register"))

    # output stage: MUTE of the channel whose sample is registered next, CHANNEL = TVALID ? TID + 1 : 0.
    # Bit 0 and bit 2 exist (_40633_; _22610_ and its input, inverted). Bit 1 is TVALID and TID bits 0
    # and 1 differing, formed from _22607_ (not both TID bits 0 and 1), _40636_ (not channel bit 0 with
    # TID bit 1) and rebuffer1069 (TVALID inverted), because TID bit 1's own net runs on met5 to the port.
    # The first selects stand in four groups, each output leaving through an inverter; the second and
    # third selects and the enables stand in g45 and g18, which lie side by side.
    add("spare_g45_buffer", {"A": "_40633_/Y"}, "X", "mute_channel0", "channel bit 0 to the first selects")
    for pair, group in enumerate(["spare_g44", "spare_g19", "spare_g23", "spare_g24"]):
        add(f"{group}_mux", {"A0": f"mute_far_{2 * pair}", "A1": f"mute_far_{2 * pair + 1}", "S": "mute_channel0"},
            "X", f"mute_pair_{pair}", f"MUTE of channel {2 * pair} or {2 * pair + 1}")
        add(f"{group}_inv0", {"A": f"mute_pair_{pair}"}, "Y", f"mute_pair_n_{pair}",
            f"MUTE of channel {2 * pair} or {2 * pair + 1}, inverted")
        add(f"{group}_diode0", {"DIODE": f"mute_far_{2 * pair}"}, None, None, f"antenna diode of MUTE bit {2 * pair}")
        add(f"{group}_diode1", {"DIODE": f"mute_far_{2 * pair + 1}"}, None, None,
            f"antenna diode of MUTE bit {2 * pair + 1}")
    add("spare_g45_nand0", {"A": "u_output.m_axis_tid[0]$_DFF_PP0_/Q", "B": "_22607_/Y"}, "Y", "mute_tid0_only_n",
        "not TID bit 0 alone")
    add("spare_g45_oai", {"A1": "mute_tid0_only_n", "A2": "rebuffer1069/Y", "B1": "_40636_/Y"}, "Y",
        "mute_channel1", "channel bit 1")
    add("spare_g45_inv0", {"A": "mute_channel1"}, "Y", "mute_channel1_n", "channel bit 1 inverted")
    add("spare_g45_mux", {"A0": "mute_pair_n_1", "A1": "mute_pair_n_0", "S": "mute_channel1_n"}, "X",
        "mute_quad_n_0", "MUTE of channels 0 to 3, inverted")
    add("spare_g18_mux", {"A0": "mute_pair_n_3", "A1": "mute_pair_n_2", "S": "mute_channel1_n"}, "X",
        "mute_quad_n_1", "MUTE of channels 4 to 7, inverted")
    add("spare_g45_nand1", {"A": "mute_quad_n_0", "B": "_22610_/A"}, "Y", "mute_low_quad",
        "channels 0 to 3 selected, or the MUTE bit clear")
    add("spare_g18_nand0", {"A": "mute_quad_n_1", "B": "_22610_/Y"}, "Y", "mute_high_quad",
        "channels 4 to 7 selected, or the MUTE bit clear")
    add("spare_g18_nand1", {"A": "mute_low_quad", "B": "mute_high_quad"}, "Y", "mute_channel_n",
        "MUTE of the channel registered next, inverted")

    # the stream data enable: the inverter rebuffer5320 that drives the enable of all 32 data bits takes
    # VALID low or the channel muted in place of VALID low (remap7090), so that the enable net keeps its loads
    add("spare_g18_oai", {"A1": "remap7089/Y", "A2": "spare_g18_zero", "B1": "mute_channel_n"}, "Y",
        "mute_data_valid_n", "stream data enable, inverted (a NAND with A2 low)")
    add("spare_g18_buffer", {"A": "mute_data_valid_n"}, "X", "mute_data_valid_n_far",
        "stream data enable, inverted, to its driver by the stream registers")
    moves.append(("rebuffer5320", "A", "mute_data_valid_n_far", "driver of the stream data enable"))

    # the gate of the channel, low while it is muted
    add("spare_g45_inv1", {"A": "u_channel_mux.gate_marker[21]$_DFF_PP0_/Q"}, "Y", "mute_gate_n", "gate inverted")
    add("spare_g18_inv0", {"A": "mute_channel_n"}, "Y", "mute_channel", "MUTE of the channel registered next")
    add("spare_g18_nor0", {"A": "mute_gate_n", "B": "mute_channel"}, "Y", "mute_gate", "gate of the channel, muted")
    return cells, moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.spares) as handle:
        spares = {row["name"]: row for row in csv.DictReader(handle, delimiter="\t")}
    cells, moves = logic()
    used = [cell for cell, _, _, _, _ in cells]
    for cell in used:
        if cell not in spares:
            raise SystemExit(f"no spare {cell}")
    doubles = sorted({cell for cell in used if used.count(cell) > 1})
    if doubles:
        raise SystemExit(f"spares used twice: {' '.join(doubles)}")
    for cell, _, _, _, _ in cells:
        if cell.split("_")[2].startswith("flop") and spares[cell]["domain"] != "host_clk":
            raise SystemExit(f"{cell} is not a host-domain flop")

    # every INSTANCE/PIN named must be in the layout
    wanted = {net.split("/")[0] for _, pins, _, _, _ in cells for net in pins.values() if "/" in net}
    wanted |= {cell for cell, _, _, _ in moves}
    found = set()
    pattern = re.compile(r"^\s*- (\S+) ")
    with open(args.def_file) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1).replace("\\", "") in wanted:
                found.add(match.group(1).replace("\\", ""))
    missing = sorted(wanted - found)
    if missing:
        raise SystemExit(f"not in the layout: {' '.join(missing)}")

    with open(args.out, "w") as handle:
        handle.write("# generated by eco/mute/spares.py from the logic written there; spare cells of release 1.2\n")
        handle.write("cell\tpin\tnet\tpurpose\n")
        for cell, pins, output, net, purpose in cells:
            for pin, source in pins.items():
                handle.write(f"{cell}\t{pin}\t{source}\t{purpose}\n")
            if output:
                handle.write(f"{cell}\t{output}\t{net}\t{purpose}\n")
        for cell, pin, net, purpose in moves:
            handle.write(f"{cell}\t{pin}\t{net}\t{purpose}\n")


if __name__ == "__main__":
    main()
