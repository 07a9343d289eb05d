module slice_output_store #(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     stage1_lookup,
  input  logic [127:0]             stage1_descriptor,
  output logic [$clog2(DEPTH)-1:0] allocate_index,
  input  logic                     desc_ready,
  output logic                     store_room,

  input  logic                     result_valid,
  input  logic [$clog2(DEPTH)-1:0] result_index,
  input  logic [31:0]              result,
  input  logic [1:0]               result_key_type,

  output logic                     res_valid,
  output logic [127:0]             res_desc,
  output logic [31:0]              res_result,
  output logic [1:0]               res_key_type,
  input  logic                     res_ready
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]        descriptor_write;
  logic [DEPTH-1:0]        result_write;
  logic [DEPTH-1:0]        descriptor_clock;
  logic [DEPTH-1:0]        result_clock;
  logic [127:0]            entry_descriptor [DEPTH];
  logic [33:0]             entry_result [DEPTH];
  logic [DEPTH-1:0]        entry_ready;

  logic [INDEX_BITS:0]     write_pointer;
  logic [INDEX_BITS:0]     read_pointer;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   read_index;
  logic [INDEX_BITS:0]     count;
  logic [INDEX_BITS+1:0]   committed;
  logic                    head_ready;
  logic                    output_load;
  logic [161:0]            output_next;
  logic [161:0]            output_value;
  logic                    pop;

  // The pointers carry one bit more than the index, so that their difference is the count. A pop then only
  // advances the read pointer, and res_ready stays off the count.
  assign write_index = write_pointer[INDEX_BITS-1:0];
  assign read_index = read_pointer[INDEX_BITS-1:0];
  assign count = write_pointer - read_pointer;

  // entry storage on gated clocks
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign descriptor_write[i] = stage1_lookup && write_index == INDEX_BITS'(i);
    assign result_write[i] = result_valid && result_index == INDEX_BITS'(i);

    clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (descriptor_write[i]),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clock[i])
    );

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_write[i]),
      .test_enable (scan_en),
      .gated_clk   (result_clock[i])
    );

    logic [127:0] descriptor;
    logic [33:0]  tagged_result;

    always_ff @(posedge descriptor_clock[i]) begin
      descriptor <= stage1_descriptor;
    end

    always_ff @(posedge result_clock[i]) begin
      tagged_result <= {result_key_type, result};
    end

    assign entry_descriptor[i] = descriptor;
    assign entry_result[i] = tagged_result;
  end

  assign allocate_index = write_index;

  // res_ready acts in the cycle in which it arrives. It reaches the output register only through the enables of its
  // four clock gates, and otherwise only the read pointer and res_valid. As a load enable in front of
  // the 162 output flip-flops it ran through a buffer tree of fanout 53 and the enable multiplexers, and its setup
  // margin rested on where routing left that tree.
  // An entry's ready bit is cleared when the entry is allocated rather than when it is popped, so res_ready does
  // not reach the sixteen bits. A popped entry keeps its stale bit until then, and the count tells whether the
  // head is allocated.
  assign head_ready = count != '0 && entry_ready[read_index];
  assign output_load = res_ready || !res_valid;
  assign pop = output_load && head_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_ready <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (result_write[i]) begin
          entry_ready[i] <= 1'b1;
        end else if (descriptor_write[i]) begin
          entry_ready[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      res_valid <= 1'b0;
    end else begin
      if (stage1_lookup) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (output_load) begin
        res_valid <= head_ready;
      end
    end
  end

  // output register in four groups, each on a clock that output_load gates, so that each gated tree spans a quarter
  // of the register
  assign output_next = {entry_result[read_index], entry_descriptor[read_index]};

  for (genvar group = 0; group < 4; group++) begin : g_output
    localparam int LOW = group * 162 / 4;
    localparam int HIGH = (group + 1) * 162 / 4 - 1;
    logic                output_clock;
    logic [HIGH:LOW]     value;

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
      value <= output_next[HIGH:LOW];
    end

    assign output_value[HIGH:LOW] = value;
  end

  assign res_desc = output_value[127:0];
  assign {res_key_type, res_result} = output_value[161:128];

  // room for the descriptor of the next slot, counting the one in stage 1 and a
  // possible acceptance in this cycle, and ignoring this cycle's pop so that
  // res_ready stays off this path
  assign committed = (INDEX_BITS + 2)'(count) + (INDEX_BITS + 2)'(stage1_lookup) + (INDEX_BITS + 2)'(desc_ready);
  assign store_room = committed < (INDEX_BITS + 2)'(DEPTH);

`ifndef SYNTHESIS
  // The checks start at the first reset, because the state before it is arbitrary in a random-start simulation.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants
  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (count <= (INDEX_BITS + 1)'(DEPTH));
      assert (!(stage1_lookup && count == (INDEX_BITS + 1)'(DEPTH)));
    end
  end
`endif

endmodule
