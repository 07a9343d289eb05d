module policer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        slot_block_next,
  input  logic [2:0]  op_kind,
  input  logic [8:0]  op_index,
  input  logic [13:0] op_length,
  input  logic [1:0]  op_color,
  input  logic [63:0] op_wdata,
  output logic [1:0]  color,
  output logic [63:0] read_data
);

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_STATE_READ = 3'd2;
  localparam logic [2:0] OP_STATE_WRITE = 3'd3;
  localparam logic [2:0] OP_CONFIG_READ = 3'd4;
  localparam logic [2:0] OP_CONFIG_WRITE = 3'd5;

  // time base and refresh sweep
  logic [18:0] counter;
  logic        initializing;
  logic        refresh_now;
  logic [8:0]  refresh_index;

  policer_control u_control (
    .clk             (clk),
    .rst             (rst),
    .stage5_free     (op_kind == OP_NONE),
    .counter         (counter),
    .initializing    (initializing),
    .refresh_now     (refresh_now),
    .refresh_index   (refresh_index),
    .slot_block_next (slot_block_next)
  );

  // stage 5 operation
  // an operation that is in stage 5 while rst is high is dropped, a
  // configuration write included
  logic       stage5_lookup;
  logic       stage5_state_read;
  logic       stage5_state_write;
  logic       stage5_config_read;
  logic       stage5_config_write;
  logic       stage5_update;
  logic       stage5_valid;
  logic [8:0] stage5_index;

  assign stage5_lookup = !rst && op_kind == OP_LOOKUP;
  assign stage5_state_read = !rst && op_kind == OP_STATE_READ;
  assign stage5_state_write = !rst && op_kind == OP_STATE_WRITE;
  assign stage5_config_read = !rst && op_kind == OP_CONFIG_READ;
  assign stage5_config_write = !rst && op_kind == OP_CONFIG_WRITE;
  assign stage5_update = (!rst && refresh_now) || stage5_lookup || stage5_state_read || stage5_state_write;
  assign stage5_valid = stage5_update || stage5_config_read;
  assign stage5_index = refresh_now ? refresh_index : op_index;

  // stage clock gates
  logic stage6_valid;
  logic stage7_valid;
  logic stage8_valid;
  logic stage9_valid;
  logic stage10_update;
  logic history1_valid;
  logic history2_valid;
  logic clk_stage6;
  logic clk_stage7;
  logic clk_stage8;
  logic clk_stage9;
  logic clk_stage10;
  logic clk_history;

  clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage6)
  );

  clock_gate u_gate_stage7 (
    .clk         (clk),
    .enable      (stage6_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage7)
  );

  clock_gate u_gate_stage8 (
    .clk         (clk),
    .enable      (stage7_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage8)
  );

  clock_gate u_gate_stage9 (
    .clk         (clk),
    .enable      (stage8_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage9)
  );

  clock_gate u_gate_stage10 (
    .clk         (clk),
    .enable      (stage9_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage10)
  );

  clock_gate u_gate_history (
    .clk         (clk),
    .enable      (stage10_update || history1_valid || history2_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_history)
  );

  // state banks
  logic [8:0]  stage6_index;
  logic [63:0] bank_state;
  logic [8:0]  stage10_index;
  logic [63:0] stage10_state;

  policer_banks u_banks (
    .clk          (clk),
    .read_enable  ((!rst && refresh_now) || stage5_lookup || stage5_state_read),
    .read_index   (stage5_index),
    .select_bank  (stage6_index[8:6]),
    .read_state   (bank_state),
    .write_enable (stage10_update),
    .write_all    (initializing),
    .write_bank   (stage10_index[8:6]),
    .write_row    (initializing ? counter[5:0] : stage10_index[5:0]),
    .write_state  (initializing ? {counter[18:3], 48'hffffff_ffffff} : stage10_state)
  );

  // configuration macros
  logic [63:0] config_data [2];

  for (genvar half = 0; half < 2; half++) begin : g_config
    mem_256x64 u_config (
      .clk        (clk),
      .enable     (((!rst && refresh_now) || stage5_lookup || stage5_state_read || stage5_config_read || stage5_config_write) && stage5_index[8] == 1'(half)),
      .write      (stage5_config_write),
      .address    (stage5_index[7:0]),
      .write_data (op_wdata),
      .read_data  (config_data[half])
    );
  end

  // stage 6 registers
  logic        stage6_update;
  logic        stage6_lookup;
  logic        stage6_replace;
  logic        stage6_config_read;
  logic [15:0] stage6_stamp;
  logic [13:0] stage6_length;
  logic [1:0]  stage6_color;
  logic [47:0] stage6_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_valid <= 1'b0;
      stage6_update <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
      stage6_update <= stage5_update;
    end
  end

  always_ff @(posedge clk_stage6) begin
    stage6_lookup <= stage5_lookup;
    stage6_replace <= stage5_state_write || stage5_config_read;
    stage6_config_read <= stage5_config_read;
    stage6_index <= stage5_index;
    stage6_stamp <= counter[18:3];
    stage6_length <= op_length;
    stage6_color <= op_color;
    stage6_written <= op_wdata[47:0];
  end

  // stage 7 registers
  logic        stage7_update;
  logic        stage7_lookup;
  logic        stage7_replace;
  logic        stage7_config_read;
  logic [8:0]  stage7_index;
  logic [15:0] stage7_stamp;
  logic [13:0] stage7_length;
  logic [1:0]  stage7_color;
  logic [47:0] stage7_written;
  logic [63:0] stage7_state;
  logic [63:0] stage7_config;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage7_valid <= 1'b0;
      stage7_update <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
      stage7_update <= stage6_update;
    end
  end

  always_ff @(posedge clk_stage7) begin
    stage7_lookup <= stage6_lookup;
    stage7_replace <= stage6_replace;
    stage7_config_read <= stage6_config_read;
    stage7_index <= stage6_index;
    stage7_stamp <= stage6_stamp;
    stage7_length <= stage6_length;
    stage7_color <= stage6_color;
    stage7_written <= stage6_written;
    stage7_state <= bank_state;
    stage7_config <= config_data[stage6_index[8]];
  end

  // elapsed time times rate
  logic [15:0] elapsed;
  logic [27:0] committed_product_sum;
  logic [27:0] committed_product_carry;
  logic [27:0] excess_product_sum;
  logic [27:0] excess_product_carry;
  logic [20:0] committed_fill;
  logic [20:0] excess_fill;

  assign elapsed = stage7_stamp - stage7_state[63:48];

  policer_product u_committed_product (
    .elapsed  (elapsed),
    .mantissa (stage7_config[11:0]),
    .sum      (committed_product_sum),
    .carry    (committed_product_carry)
  );

  policer_product u_excess_product (
    .elapsed  (elapsed),
    .mantissa (stage7_config[27:16]),
    .sum      (excess_product_sum),
    .carry    (excess_product_carry)
  );

  // The fill since a stamp s is (t * rate) / 64 - (s * rate) / 64, each truncated, so what lies below 1/256 byte
  // carries over in the phase (s * rate) mod 64 and successive fills add up exactly. Only the rate's low six bits
  // set the phase.
  logic [5:0]  committed_low;
  logic [5:0]  excess_low;
  logic [5:0]  committed_phase;
  logic [5:0]  excess_phase;
  logic [5:0]  previous_unit;
  logic [5:0]  committed_unit_phase;
  logic [5:0]  excess_unit_phase;

  assign committed_low = 6'({6'd0, stage7_config[5:0]} << stage7_config[15:12]);
  assign excess_low = 6'({6'd0, stage7_config[21:16]} << stage7_config[31:28]);
  assign committed_phase = 6'(stage7_state[53:48] * committed_low);
  assign excess_phase = 6'(stage7_state[53:48] * excess_low);

  // fill of one time unit, from a stamp one unit before this update's
  assign previous_unit = stage7_stamp[5:0] - 6'd1;
  assign committed_unit_phase = 6'(previous_unit * committed_low);
  assign excess_unit_phase = 6'(previous_unit * excess_low);
  assign committed_fill = 21'((({16'd0, stage7_config[11:0]} << stage7_config[15:12]) + {22'd0, committed_unit_phase}) >> 6);
  assign excess_fill = 21'((({16'd0, stage7_config[27:16]} << stage7_config[31:28]) + {22'd0, excess_unit_phase}) >> 6);

  // bypass match
  // the candidate is chosen in stage 8, where the update five ahead sits in
  // history3, so matches are taken here against the positions that the
  // updates two to five ahead hold one cycle earlier
  logic [8:0]  history1_index;
  logic [8:0]  history2_index;
  logic        history1_stamp_bit;
  logic        history2_stamp_bit;
  logic        stage9_update;
  logic [8:0]  stage9_index;
  logic [15:0] stage9_stamp;
  logic [3:0]  source_hit;
  logic [3:0]  source_stamp_bit;
  logic [3:0]  forward_select;

  assign source_hit[0] = stage9_update && stage9_index == stage7_index;
  assign source_hit[1] = stage10_update && stage10_index == stage7_index;
  assign source_hit[2] = history1_valid && history1_index == stage7_index;
  assign source_hit[3] = history2_valid && history2_index == stage7_index;

  assign source_stamp_bit = {history2_stamp_bit, history1_stamp_bit, stage10_state[48], stage9_stamp[0]};

  // youngest match wins
  assign forward_select[0] = source_hit[0];
  assign forward_select[1] = source_hit[1] && !source_hit[0];
  assign forward_select[2] = source_hit[2] && source_hit[1:0] == 2'd0;
  assign forward_select[3] = source_hit[3] && source_hit[2:0] == 3'd0;

  // stage 8 registers
  logic        stage8_update;
  logic        stage8_lookup;
  logic        stage8_replace;
  logic [8:0]  stage8_index;
  logic [15:0] stage8_stamp;
  logic [13:0] stage8_length;
  logic [1:0]  stage8_color;
  logic [63:0] stage8_payload;
  logic [47:0] stage8_state;
  logic [27:0] stage8_committed_sum;
  logic [27:0] stage8_committed_carry;
  logic [27:0] stage8_excess_sum;
  logic [27:0] stage8_excess_carry;
  logic [3:0]  stage8_committed_exponent;
  logic [3:0]  stage8_excess_exponent;
  logic [5:0]  stage8_committed_phase;
  logic [5:0]  stage8_excess_phase;
  logic [20:0] stage8_committed_fill;
  logic [20:0] stage8_excess_fill;
  logic [15:0] stage8_committed_burst;
  logic [15:0] stage8_excess_burst;
  logic [3:0]  stage8_forward_select;
  logic        stage8_forward_elapsed;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage8_valid <= 1'b0;
      stage8_update <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
      stage8_update <= stage7_update;
    end
  end

  always_ff @(posedge clk_stage8) begin
    stage8_lookup <= stage7_lookup;
    stage8_replace <= stage7_replace;
    stage8_index <= stage7_index;
    stage8_stamp <= stage7_stamp;
    stage8_length <= stage7_length;
    stage8_color <= stage7_color;
    stage8_payload <= stage7_config_read ? stage7_config : {stage7_stamp, stage7_written};
    stage8_state <= stage7_state[47:0];
    stage8_committed_sum <= committed_product_sum;
    stage8_committed_carry <= committed_product_carry;
    stage8_excess_sum <= excess_product_sum;
    stage8_excess_carry <= excess_product_carry;
    stage8_committed_exponent <= stage7_config[15:12];
    stage8_excess_exponent <= stage7_config[31:28];
    stage8_committed_phase <= committed_phase;
    stage8_excess_phase <= excess_phase;
    stage8_committed_fill <= committed_fill;
    stage8_excess_fill <= excess_fill;
    stage8_committed_burst <= stage7_config[47:32];
    stage8_excess_burst <= stage7_config[63:48];
    stage8_forward_select <= forward_select;
    stage8_forward_elapsed <= (forward_select & (source_stamp_bit ^ {4{stage7_stamp[0]}})) != 4'd0;
  end

  // bank read refilled and clipped
  logic [23:0] bank_committed;
  logic [23:0] bank_excess;

  policer_refill u_committed_refill (
    .product_sum   (stage8_committed_sum),
    .product_carry (stage8_committed_carry),
    .exponent      (stage8_committed_exponent),
    .phase         (stage8_committed_phase),
    .bucket        (stage8_state[23:0]),
    .burst         (stage8_committed_burst),
    .refilled      (bank_committed)
  );

  policer_refill u_excess_refill (
    .product_sum   (stage8_excess_sum),
    .product_carry (stage8_excess_carry),
    .exponent      (stage8_excess_exponent),
    .phase         (stage8_excess_phase),
    .bucket        (stage8_state[47:24]),
    .burst         (stage8_excess_burst),
    .refilled      (bank_excess)
  );

  // older updates refilled and clipped
  logic [47:0] history1_buckets;
  logic [47:0] history2_buckets;
  logic [47:0] history3_buckets;
  logic [47:0] forward_buckets;
  logic [23:0] forward_committed;
  logic [23:0] forward_excess;

  assign forward_buckets = ({48{stage8_forward_select[0]}} & stage10_state[47:0])
                         | ({48{stage8_forward_select[1]}} & history1_buckets)
                         | ({48{stage8_forward_select[2]}} & history2_buckets)
                         | ({48{stage8_forward_select[3]}} & history3_buckets);

  policer_clip u_committed_clip (
    .bucket  (forward_buckets[23:0]),
    .fill    (stage8_committed_fill),
    .elapsed (stage8_forward_elapsed),
    .burst   (stage8_committed_burst),
    .clipped (forward_committed)
  );

  policer_clip u_excess_clip (
    .bucket  (forward_buckets[47:24]),
    .fill    (stage8_excess_fill),
    .elapsed (stage8_forward_elapsed),
    .burst   (stage8_excess_burst),
    .clipped (forward_excess)
  );

  // stage 9 registers
  logic        stage9_lookup;
  logic        stage9_replace;
  logic [13:0] stage9_length;
  logic [1:0]  stage9_color;
  logic [63:0] stage9_payload;
  logic [47:0] stage9_candidate;
  logic [20:0] stage9_committed_fill;
  logic [20:0] stage9_excess_fill;
  logic [15:0] stage9_committed_burst;
  logic [15:0] stage9_excess_burst;
  logic        stage9_committed_burst_covers;
  logic        stage9_excess_burst_covers;
  logic [15:0] stage9_committed_burst_remainder;
  logic [15:0] stage9_excess_burst_remainder;
  logic        stage9_loop_hit;
  logic        stage9_loop_elapsed;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage9_valid <= 1'b0;
      stage9_update <= 1'b0;
    end else begin
      stage9_valid <= stage8_valid;
      stage9_update <= stage8_update;
    end
  end

  always_ff @(posedge clk_stage9) begin
    stage9_lookup <= stage8_lookup;
    stage9_replace <= stage8_replace;
    stage9_index <= stage8_index;
    stage9_stamp <= stage8_stamp;
    stage9_length <= stage8_length;
    stage9_color <= stage8_color;
    stage9_payload <= stage8_payload;
    stage9_candidate[23:0] <= stage8_forward_select != 4'd0 ? forward_committed : bank_committed;
    stage9_candidate[47:24] <= stage8_forward_select != 4'd0 ? forward_excess : bank_excess;
    stage9_committed_fill <= stage8_committed_fill;
    stage9_excess_fill <= stage8_excess_fill;
    stage9_committed_burst <= stage8_committed_burst;
    stage9_excess_burst <= stage8_excess_burst;
    stage9_committed_burst_covers <= stage8_committed_burst >= {2'd0, stage8_length};
    stage9_excess_burst_covers <= stage8_excess_burst >= {2'd0, stage8_length};
    stage9_committed_burst_remainder <= stage8_committed_burst - {2'd0, stage8_length};
    stage9_excess_burst_remainder <= stage8_excess_burst - {2'd0, stage8_length};
    stage9_loop_hit <= stage8_update && stage9_update && stage8_index == stage9_index;
    stage9_loop_elapsed <= stage8_stamp[0] != stage9_stamp[0];
  end

  // update loop
  logic [63:0] next_state;
  logic [1:0]  next_color;

  policer_update u_update (
    .lookup                    (stage9_lookup),
    .replace                   (stage9_replace),
    .input_color               (stage9_color),
    .length                    (stage9_length),
    .stamp                     (stage9_stamp),
    .payload                   (stage9_payload),
    .previous                  (stage10_state[47:0]),
    .hit                       (stage9_loop_hit),
    .elapsed                   (stage9_loop_elapsed),
    .candidate                 (stage9_candidate),
    .committed_fill            (stage9_committed_fill),
    .excess_fill               (stage9_excess_fill),
    .committed_burst           (stage9_committed_burst),
    .excess_burst              (stage9_excess_burst),
    .committed_burst_covers    (stage9_committed_burst_covers),
    .excess_burst_covers       (stage9_excess_burst_covers),
    .committed_burst_remainder (stage9_committed_burst_remainder),
    .excess_burst_remainder    (stage9_excess_burst_remainder),
    .next_state                (next_state),
    .color                     (next_color)
  );

  // update register
  logic [1:0] stage10_color;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage10_update <= 1'b0;
    end else begin
      stage10_update <= stage9_update;
    end
  end

  always_ff @(posedge clk_stage10) begin
    stage10_index <= stage9_index;
    stage10_state <= next_state;
    stage10_color <= next_color;
  end

  assign color = stage10_color;
  assign read_data = stage10_state;

  // updates behind the update register
  always_ff @(posedge clk) begin
    if (rst) begin
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      history1_valid <= stage10_update;
      history2_valid <= history1_valid;
    end
  end

  always_ff @(posedge clk_history) begin
    history1_index <= stage10_index;
    history1_stamp_bit <= stage10_state[48];
    history1_buckets <= stage10_state[47:0];
    history2_index <= history1_index;
    history2_stamp_bit <= history1_stamp_bit;
    history2_buckets <= history1_buckets;
    history3_buckets <= history2_buckets;
  end

`ifndef SYNTHESIS
  // The checks start at the first reset, because the state before it is arbitrary in a random-start simulation.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // no operation while the states are written
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!initializing || op_kind == OP_NONE);
      assert (op_kind <= OP_CONFIG_WRITE);
    end
  end
`endif

endmodule
