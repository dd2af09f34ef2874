# Deliberate fault for the bench's thread-enable case: the sweep of an
# invalidate or seed packet starts at row 1, so table row 0 keeps its
# descriptors. The reset sweep still starts at row 0.
s/^      sweep_row    <= 8'd0;$/      sweep_row    <= reset_q ? 8'd0 : 8'd1;/
