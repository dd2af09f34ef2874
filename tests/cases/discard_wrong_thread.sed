# Deliberate fault for the bench's thread-enable case: a record is
# discarded by the enable of the other thread instead of its own.
s/^  assign record_kept = record & thread_enable\[train_thread\];$/  assign record_kept = record \& thread_enable[~train_thread];/
s/^  assign table_kept  = table_write & thread_enable\[train_thread\];$/  assign table_kept  = table_write \& thread_enable[~train_thread];/
