// ---------------------------------------------------------------------------
// activity_dump.sv  -  value dump of the design under test
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module activity_dump;

  string path;

  initial begin
    if (!$value$plusargs("activity_dump=%s", path))
      $fatal(1, "activity_dump: no +activity_dump=FILE");
    $dumpfile(path);
    $dumpvars(0, fetch_predictor_tb.dut);
  end

endmodule

// One dump under the bench's top, so that the bench runs unchanged
bind fetch_predictor_tb activity_dump dump ();
