# Deliberate fault for the bench's redirect-order case: two redirect-waiting
# threads are ordered by the larger credit count, thread 0 on a tie, in
# place of the thread whose latest redirect came first.
s/select_thread = redirect_ready\[1\] & (~redirect_ready\[0\] | ~newest_redirect);/select_thread = redirect_ready[1] \& (~redirect_ready[0] | prefer_thread1);/
