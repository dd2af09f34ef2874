# Deliberate fault for the bench's hazard case: when both ways hit, their
# successors are ORed instead of taking way 0's.
s/assign use_way\[1\] = block_read & ~way_hit\[0\] & way_hit\[1\];/assign use_way[1] = block_read \& way_hit[1];/
