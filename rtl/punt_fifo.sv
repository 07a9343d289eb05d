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

  logic         phase;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   count;
  logic         read_issue;
  logic         write_issue;
  logic         landing;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         output_free;
  logic         output_load;
  logic         output_clock;
  logic         skid_clock;
  logic         memory_enable;
  logic [7:0]   memory_address;
  logic [127:0] memory_read_data;

  // write in phase 0, read in phase 1
  assign record_ready = ~phase & ~count[8];
  assign write_issue = record_valid & record_ready;

  // a read is started only when its data will find room in the output or skid register
  assign read_issue = phase & (count != 9'd0) & ~skid_valid;

  assign memory_enable = write_issue | read_issue;
  assign memory_address = phase ? read_pointer : write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      landing <= 1'b0;
    end else begin
      phase <= ~phase;
      landing <= read_issue;
      if (write_issue) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (write_issue & ~read_issue) begin
        count <= count + 9'd1;
      end else if (read_issue & ~write_issue) begin
        count <= count - 9'd1;
      end
    end
  end

  mem_256x64 u_queue_low (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_issue),
    .address    (memory_address),
    .write_data (record_data[63:0]),
    .read_data  (memory_read_data[63:0])
  );

  mem_256x64 u_queue_high (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_issue),
    .address    (memory_address),
    .write_data (record_data[127:64]),
    .read_data  (memory_read_data[127:64])
  );

  // output and skid registers
  // the skid data register loads on every landing, so punt_ready only enables the output register
  assign output_free = ~punt_valid | punt_ready;
  assign output_load = output_free & (skid_valid | landing);

  always_ff @(posedge clk) begin
    if (reset) begin
      punt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        punt_valid <= 1'b1;
      end else if (punt_ready) begin
        punt_valid <= 1'b0;
      end
      if (landing & ~output_free) begin
        skid_valid <= 1'b1;
      end else if (output_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (landing),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    punt_data <= skid_valid ? skid_data : memory_read_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= memory_read_data;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(landing && skid_valid));
    end
  end

endmodule
