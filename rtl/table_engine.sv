module table_engine (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             command_valid,
  input  logic [1:0]       command_operation,
  input  logic [2:0]       command_table,
  input  logic [8:0]       command_index,
  input  logic [3:0]       command_mask,
  input  logic [127:0]     row_data,
  output logic             command_done,
  output logic [127:0]     read_row,
  output logic [3:0]       tbl_valid,
  output logic [31:0]      tbl_data,
  input  logic [3:0]       rbk_valid,
  input  logic [3:0][31:0] rbk_data
);

  localparam logic [1:0] OPERATION_READ = 2'd2;

  logic            busy;
  logic            sending;
  logic [1:0]      beat;
  logic [3:0]      answer_pending;
  logic [3:0][1:0] answer_beat;
  logic [3:0]      read_slice;
  logic [3:0]      answer_taken;
  logic            read_taken;
  logic [31:0]     read_word;
  logic            read_clock;

  // operation beats
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      sending <= 1'b0;
      beat <= '0;
      tbl_valid <= '0;
      read_slice <= '0;
      command_done <= 1'b0;
    end else begin
      command_done <= 1'b0;
      if (command_valid) begin
        busy <= 1'b1;
        sending <= 1'b1;
        beat <= '0;
        tbl_valid <= command_mask;
        read_slice <= (command_operation == OPERATION_READ) ? command_mask : 4'b0000;
      end else if (sending) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3) begin
          sending <= 1'b0;
        end
      end else begin
        tbl_valid <= '0;
        if (busy & (answer_pending == 4'b0000)) begin
          busy <= 1'b0;
          command_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      tbl_data <= {18'd0, command_index, command_table, command_operation};
    end else if (sending) begin
      tbl_data <= row_data[32 * beat +: 32];
    end
  end

  // answers
  assign answer_taken = rbk_valid & answer_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_pending <= '0;
      answer_beat <= '0;
    end else if (command_valid) begin
      answer_pending <= command_mask;
      answer_beat <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (answer_taken[slice]) begin
          answer_beat[slice] <= answer_beat[slice] + 2'd1;
          if (answer_beat[slice] == 2'd3) begin
            answer_pending[slice] <= 1'b0;
          end
        end
      end
    end
  end

  // read words, word 0 first
  assign read_taken = |(answer_taken & read_slice);

  always_comb begin
    read_word = '0;
    for (int slice = 0; slice < 4; slice++) begin
      read_word = read_word | (read_slice[slice] ? rbk_data[slice] : 32'd0);
    end
  end

  // read row, on a clock that a taken word or the reset opens
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset | read_taken),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      read_row <= '0;
    end else begin
      read_row <= {read_word, read_row[127:32]};
    end
  end

  // one operation per answer
  always_ff @(posedge clk) begin
    if (!reset && command_valid) begin
      assert (!busy && answer_pending == 4'b0000);
    end
  end

endmodule
