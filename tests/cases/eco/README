These DEF files and ram.lef are written for the tests of the ECO checks (scripts/check_eco_changes.py
and scripts/check_hold_buffers.py). They come from no flow. base.def stands for the base revision,
and each eco_*.def for a layout after the ECO, with its change noted in its first lines. test_ram in
ram.lef is a stand-in macro with a LEF class and a size only.
