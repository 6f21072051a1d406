# the kit's other temperature at the signed voltages, for the hand-off analyses only: setup cold with
# maximum RC, hold hot with minimum RC
[[corner]]
name = "ss_n40C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "ff_100C_1v95"
role = "fast"
rc = "min"
