# Deliberate fault for the bench's hazard case, as the plan read: the sweep
# owns the table's write port, so queued writes wait through it, and an
# invalidate or seed packet starts its sweep without emptying the queue.
s/^      head   <= 2'd0;$/      head   <= reset_q ? 2'd0 : head;/
s/^      queued <= 3'd0;$/      queued <= reset_q ? 3'd0 : queued;/
s/^  assign queue_valid  = (queued != 3'd0) & ~sweep_start;$/  assign queue_valid  = (queued != 3'd0) \& ~sweep_start \& ~sweep_active;/
