module slice_punt_queue #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         res_valid,
  input  logic         res_ready,
  input  logic [5:0]   res_port,
  input  logic [13:0]  res_length,
  input  logic [11:0]  res_outer_vid,
  input  logic [11:0]  res_inner_vid,
  input  logic [19:0]  res_label,
  input  logic [31:0]  res_result,
  input  logic [1:0]   res_key_type,

  output logic         punt_valid,
  output logic [63:0]  punt_data,
  output logic         punt_last,
  input  logic         punt_ready,
  output logic         punt_drop
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [15:0] sequence_number;
    logic [31:0] result;
    logic [13:0] length;
    logic [5:0]  port;
    logic [1:0]  key_type;
    logic [29:0] key;
  } punt_entry_t;

  logic                    record_valid;
  logic [29:0]             record_key;
  logic [1:0]              record_key_type;
  logic [5:0]              record_port;
  logic [13:0]             record_length;
  logic [31:0]             record_result;
  logic [29:0]             rebuilt_key;
  logic [15:0]             sequence_number;
  logic                    full;
  logic                    push;

  logic [DEPTH-1:0]        entry_write;
  logic [DEPTH-1:0]        entry_clock;
  punt_entry_t             entry [DEPTH];
  logic [INDEX_BITS:0]     write_pointer;
  logic [INDEX_BITS:0]     read_pointer;
  logic [INDEX_BITS:0]     count;

  punt_entry_t             head;
  logic                    second_beat;
  logic [63:0]             next_beat;
  logic                    beat_load;
  logic                    pop;

  // the key is rebuilt from the descriptor and key type, so the store keeps no key
  always_comb begin
    case (res_key_type)
      2'd1:    rebuilt_key = {res_port, res_outer_vid, 12'h000};
      2'd2:    rebuilt_key = {res_port, res_outer_vid, res_inner_vid};
      2'd3:    rebuilt_key = {res_port, 4'h0, res_label};
      default: rebuilt_key = {res_port, 24'h000000};
    endcase
  end

  // record capture follows the output register every cycle and is marked
  // valid only when a punt result was transferred
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= res_valid && res_ready && res_result[2:1] == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    record_key <= rebuilt_key;
    record_key_type <= res_key_type;
    record_port <= res_port;
    record_length <= res_length;
    record_result <= res_result;
  end

  // queue entry or drop, the sequence number counts both
  // The pointers carry one bit more than the index, so that their difference is the count, and punt_ready reaches
  // only the read pointer.
  assign count = write_pointer - read_pointer;
  assign full = count == (INDEX_BITS + 1)'(DEPTH);
  assign push = record_valid && !full;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= 16'h0000;
      punt_drop <= 1'b0;
    end else begin
      if (record_valid) begin
        sequence_number <= sequence_number + 16'h0001;
      end
      punt_drop <= record_valid && full;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = push && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    punt_entry_t record;

    always_ff @(posedge entry_clock[i]) begin
      record <= {sequence_number, record_result, record_length, record_port, record_key_type, record_key};
    end

    assign entry[i] = record;
  end

  // beats: bits 63:0 first, then 127:64 with punt_last
  // the reason field is the hit bit, 1 for a punt entry and 0 for a miss
  assign head = entry[read_pointer[INDEX_BITS-1:0]];

  always_comb begin
    if (second_beat) begin
      next_beat = {16'h0000, head.sequence_number, head.result};
    end else begin
      next_beat = {8'h00, 1'b0, head.result[0], head.length, 2'b00, head.port, head.key_type, head.key};
    end
  end

  // punt_ready reaches the beat register only through the enables of its two clock gates, as res_ready does in the
  // output store, and otherwise the read pointer and the beat state
  assign beat_load = punt_ready || !punt_valid;
  assign pop = beat_load && count != '0 && second_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      second_beat <= 1'b0;
      punt_valid <= 1'b0;
      punt_last <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (beat_load) begin
        punt_valid <= count != '0;
        punt_last <= second_beat;
        if (count != '0) begin
          second_beat <= !second_beat;
        end
      end
    end
  end

  // beat register in two halves, each on a clock that beat_load gates
  for (genvar half = 0; half < 2; half++) begin : g_beat
    logic        beat_clock;
    logic [31:0] value;

    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_load),
      .test_enable (scan_en),
      .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      value <= next_beat[half * 32 +: 32];
    end

    assign punt_data[half * 32 +: 32] = value;
  end

endmodule
