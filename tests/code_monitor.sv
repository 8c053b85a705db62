// Code monitor of the top

module code_monitor (
  input logic         clk,
  input logic [191:0] code_data,
  input logic [3:0]   code_strobe
);

  int handle;
  string path;
  longint unsigned clocks = 0;

  initial begin
    if (!$value$plusargs("code_log=%s", path))
      $fatal(1, "code_monitor: no +code_log=FILE");
    handle = $fopen(path, "w");
    if (handle == 0)
      $fatal(1, "code_monitor: cannot write %s", path);
  end

  always @(posedge clk) clocks <= clocks + 1;

  // Log each slice whose strobe is not low, at the falling edge, with the clock's number. An
  // unknown strobe is logged too, as x.
  always @(negedge clk) begin
    for (int s = 0; s < 4; s++)
      if (code_strobe[s] !== 1'b0)
        $fwrite(handle, "%0d %0d %h %b\n", clocks, s, code_data[48*s +: 48], code_strobe[s]);
  end

  final $fclose(handle);

endmodule

bind dmu_top code_monitor u_code_monitor (.clk(clk), .code_data(code_data), .code_strobe(code_strobe));
