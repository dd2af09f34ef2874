# Deliberate fault for the bench's hazard case: an indirect call takes the
# return-stack top as its successor, as a return does, instead of its stored
# target.
/^ *| (way_type\[index\] == TYPE_INDIRECT_CALL)$/d
s/take_return\[index\] = (way_type\[index\] == TYPE_RETURN) & nonempty;/take_return[index] = ((way_type[index] == TYPE_RETURN) | (way_type[index] == TYPE_INDIRECT_CALL)) \& nonempty;/
