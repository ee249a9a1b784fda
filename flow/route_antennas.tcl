# The kit's technology LEF has no antenna rules and no diode cell, so on this kit
# the repair only reports GRT-0246.
repair_antennas -iterations 5 -ratio_margin 30
