# Placement padding

# Keep a site free beside the AND-OR cells whose pins crowd M1 and M2. In
# run r14 they lay under 2.5 to 7.5 times their share of the router's first
# violations, measured by cell width.
set_placement_padding -masters {AO221x1_ASAP7_75t_* AO221x2_ASAP7_75t_* OA33x2_ASAP7_75t_* AO33x2_ASAP7_75t_* AO32x1_ASAP7_75t_* AO222x2_ASAP7_75t_* OA211x2_ASAP7_75t_*} -left 1 -right 1
