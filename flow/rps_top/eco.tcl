# ECO ROUND
# A partition's view asks at its inputs only the hold that its own layout needs, which is less than its
# budget leaves the top, so a repair to the view would leave the top short of its share. The round holds
# the partitions' inputs to a larger uncertainty at their clk pins, which pads the top's side of the
# budget. Reading the constraints again doesn't take it off the pins, so it is removed once the round is
# done, and the stage's reports read the constraints as they are.
set partition_hold_uncertainty $eco_partition_hold_uncertainty
read_mode func
repair_round $eco_setup_margin $eco_hold_margin $eco_slew_margin
unset partition_hold_uncertainty
unset_clock_uncertainty -hold [get_pins $partition_clock_pins]
