# Deliberate fault for the bench's thread-enable case: the read flags take
# the thread enables one cycle late, through a register of their own.
/^  assign a_live_now = a_valid & ~redirect_pending\[a_thread\];$/i\
  logic [1:0] enable_late;\
\
  always_ff @(posedge clk) begin\
    enable_late <= thread_enable;\
  end\

s/^    a_read   <= read_enable & thread_enable\[select_thread\];$/    a_read   <= read_enable \& enable_late[select_thread];/
s/^    b_read   <= read_enable & thread_enable\[a_thread\];$/    b_read   <= read_enable \& enable_late[a_thread];/
