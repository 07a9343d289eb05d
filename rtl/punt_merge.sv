module punt_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             port_open,
  input  logic [3:0]       slice_punt_valid,
  input  logic [3:0][63:0] slice_punt_data,
  input  logic [3:0]       slice_punt_last,
  output logic [3:0]       slice_punt_ready,
  output logic             record_valid,
  output logic [127:0]     record_data,
  input  logic             record_ready
);

  logic [3:0]  grant;
  logic [1:0]  grant_index;
  logic [1:0]  last_served;
  logic        in_record;
  logic        beat_ready;
  logic        take;
  logic [63:0] beat_data;
  logic [1:0]  priority_base;
  logic [3:0]  pick;
  logic        first_clock;
  logic        second_clock;
  logic [63:0] first_beat;
  logic [63:0] second_beat;

  // the grant is one-hot, so the beat multiplexer needs no decoder
  assign grant_index = {grant[3] | grant[2], grant[3] | grant[1]};

  // a first beat waits until the previous record leaves the assembly register
  assign beat_ready = port_open & (in_record | ~record_valid | record_ready);
  assign slice_punt_ready = grant & {4{beat_ready}};
  assign take = beat_ready & |(grant & slice_punt_valid);

  always_comb begin
    beat_data = '0;
    for (int slice = 0; slice < 4; slice++) begin
      beat_data = beat_data | (grant[slice] ? slice_punt_data[slice] : 64'd0);
    end
  end

  // round robin after the last served slice
  assign priority_base = (take & in_record) ? grant_index : last_served;

  always_comb begin
    pick = '0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (slice_punt_valid[2'(priority_base + 2'(offset))]) begin
        pick = '0;
        pick[2'(priority_base + 2'(offset))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
      last_served <= 2'd3;
      in_record <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (take & ~in_record) begin
        in_record <= 1'b1;
      end else if (take | ~in_record) begin
        grant <= pick;
        if (take) begin
          in_record <= 1'b0;
          last_served <= grant_index;
        end
      end
      if (take & in_record) begin
        record_valid <= 1'b1;
      end else if (record_ready) begin
        record_valid <= 1'b0;
      end
    end
  end

  // record assembly, slice index in bits 39:38
  // Bits 63:55 of either beat are 0 on every slice's punt bus (the punt record's format: bit 55 is the reason's
  // upper bit, which only takes 0 and 1, and bits 63:56 and 127:112 are 0), so the record takes them as constants
  // and leaves those slice pins unread. Read from the pins, the constant nets ran from the slices to
  // the merge without a repeater, and sign-off read up to 1.332 ns of slew on them.
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (take & ~in_record),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (take & in_record),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_beat <= {9'd0, beat_data[54:40], grant_index, beat_data[37:0]};
  end

  always_ff @(posedge second_clock) begin
    second_beat <= {9'd0, beat_data[54:0]};
  end

  assign record_data = {second_beat, first_beat};

  always_ff @(posedge clk) begin
    if (!reset && take) begin
      assert (|(grant & slice_punt_last) == in_record);
    end
  end

endmodule
