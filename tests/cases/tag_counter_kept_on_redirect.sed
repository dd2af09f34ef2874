# Deliberate fault for the bench's hazard case: a redirect leaves the
# checkpoint tag counter where it was, instead of one past the checkpoint
# that it names.
s/tag_next = redirect_tag + 6'd1;/tag_next = tag;/
