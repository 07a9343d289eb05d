module policer_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        stage5_free,
  output logic [18:0] counter,
  output logic        initializing,
  output logic        refresh_now,
  output logic [8:0]  refresh_index,
  output logic        slot_block_next
);

  // cycle counter
  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= 19'd0;
    end else begin
      counter <= counter + 19'd1;
    end
  end

  // state initialisation
  logic init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
    end else if (counter[5:0] == 6'd63) begin
      init_done <= 1'b1;
    end
  end

  assign initializing = !rst && !init_done;

  // refresh requests and the sweep pointer
  // init_done stands in for a nonzero count, so that the request at each
  // wrap of the 19-bit counter is still raised
  logic       request;
  logic [1:0] pending;
  logic [1:0] pending_next;

  assign request = init_done && counter[7:0] == 8'd0;
  assign refresh_now = stage5_free && (request || pending != 2'd0);
  assign pending_next = pending + {1'b0, request} - {1'b0, refresh_now};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 2'd0;
      refresh_index <= 9'd0;
    end else begin
      pending <= pending_next;
      if (refresh_now) begin
        refresh_index <= refresh_index + 9'd1;
      end
    end
  end

  // input slot ownership
  assign slot_block_next = rst || (!init_done && counter[5:0] != 6'd63) || (counter[7:0] == 8'hff && pending_next != 2'd0);

`ifndef SYNTHESIS
  // The checks start at the first reset, because the state before it is arbitrary in a random-start simulation.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // a forced bubble serves a pending refresh before the next request
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (pending != 2'd3);
    end
  end
`endif

endmodule
