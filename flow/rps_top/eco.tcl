# ECO ROUND
# The partitions are timed at FF on their budget views, whose input hold requirements are the budgets, so
# the repair keeps the top's share of them and no more.
read_mode func
repair_round $eco_setup_margin $eco_hold_margin $eco_slew_margin
