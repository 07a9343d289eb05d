// A one-entry punt queue whose valid flag was left without reset. It stands in for punt_fifo in the reset
// simulation, which must then find punt_valid unknown after the ports reopen.
module punt_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         record_valid,
  input  logic [127:0] record_data,
  output logic         record_ready,
  output logic         punt_valid,
  output logic [127:0] punt_data,
  input  logic         punt_ready
);

  logic unused_reset;
  logic unused_scan_en;

  assign unused_reset = reset;
  assign unused_scan_en = scan_en;
  assign record_ready = ~punt_valid | punt_ready;

  always_ff @(posedge clk) begin
    if (record_valid & record_ready) begin
      punt_valid <= 1'b1;
      punt_data <= record_data;
    end else if (punt_ready & punt_valid) begin
      punt_valid <= 1'b0;
    end
  end

endmodule
