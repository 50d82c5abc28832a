# ECO ROUND
# A repair round with this block's margins, in which only added and resized cells move.
repair_round $eco_setup_margin $eco_hold_margin
