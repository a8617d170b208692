# Detailed route reports

# Write the router's violations after every iteration, the first one too,
# so that where they cluster can be read while the route goes on. Its own
# report step starts at the first iteration after the initial one.
set_debug_level DRT report 1
