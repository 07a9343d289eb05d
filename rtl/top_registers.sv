module top_registers (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           access_valid,
  input  logic           access_write,
  input  logic [15:0]    access_address,
  input  logic [31:0]    access_write_data,
  output logic           access_done,
  output logic [31:0]    access_read_data,
  output logic           command_valid,
  output logic [1:0]     command_operation,
  output logic [2:0]     command_table,
  output logic [8:0]     command_index,
  output logic [3:0]     command_mask,
  output logic [127:0]   row_data,
  input  logic           command_done,
  input  logic [127:0]   read_row,
  input  logic [3:0]     punt_drop
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_ADDR = 16'h0002;
  localparam logic [15:0] ADDRESS_MASK = 16'h0003;
  localparam logic [15:0] ADDRESS_CMD = 16'h0004;
  localparam logic [15:0] ADDRESS_ROW0 = 16'h0008;
  localparam logic [15:0] ADDRESS_ROW1 = 16'h0009;
  localparam logic [15:0] ADDRESS_ROW2 = 16'h000A;
  localparam logic [15:0] ADDRESS_ROW3 = 16'h000B;
  localparam logic [15:0] ADDRESS_RDATA0 = 16'h000C;
  localparam logic [15:0] ADDRESS_RDATA1 = 16'h000D;
  localparam logic [15:0] ADDRESS_RDATA2 = 16'h000E;
  localparam logic [15:0] ADDRESS_RDATA3 = 16'h000F;
  localparam logic [15:0] ADDRESS_DROP0 = 16'h0010;
  localparam logic [15:0] ADDRESS_DROP1 = 16'h0011;
  localparam logic [15:0] ADDRESS_DROP2 = 16'h0012;
  localparam logic [15:0] ADDRESS_DROP3 = 16'h0013;
  localparam logic [31:0] IDENTIFIER = 32'h52414343;

  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_READ = 2'd2;
  localparam logic [1:0] OPERATION_CLEAR = 2'd3;

  logic [2:0]       status;
  logic             address_written;
  logic             mask_written;
  logic [3:0]       row_written;
  logic [3:0][31:0] row;
  logic [3:0]       row_write;
  logic [3:0]       drop_pulse;
  logic [3:0][31:0] drop_count;

  logic             register_write;
  logic             command_write;
  logic [1:0]       operation;
  logic             operation_write;
  logic             operation_read;
  logic             operation_clear;
  logic [3:0]       rows_needed;
  logic             registers_missing;
  logic             mask_single;
  logic             mask_bad;
  logic             command_unknown;
  logic             command_error;

  assign register_write = access_valid & access_write;
  assign command_write = register_write & (access_address == ADDRESS_CMD);

  // command checks
  assign operation = access_write_data[1:0];
  assign operation_write = operation == OPERATION_WRITE;
  assign operation_read = operation == OPERATION_READ;
  assign operation_clear = operation == OPERATION_CLEAR;

  always_comb begin
    case (command_table)
      3'd0, 3'd1, 3'd2: rows_needed = 4'b1111;
      3'd3, 3'd4: rows_needed = 4'b0011;
      3'd5: rows_needed = 4'b0001;
      default: rows_needed = 4'b0000;
    endcase
  end

  // every check that fails sets its own bit. an unwritten mask reads as empty, so a command without one also sets bit 1
  assign registers_missing = (operation_write & ~(address_written & mask_written & ((row_written & rows_needed) == rows_needed)))
                           | (operation_read & ~(address_written & mask_written))
                           | (operation_clear & ~mask_written);
  assign mask_single = (command_mask == 4'b0001) | (command_mask == 4'b0010) | (command_mask == 4'b0100) | (command_mask == 4'b1000);
  assign mask_bad = (operation_read & ~mask_single) | ((operation_write | operation_clear) & (command_mask == 4'd0));
  assign command_unknown = (operation == 2'd0) | ((operation_write | operation_read) & (command_table > 3'd5));
  assign command_error = registers_missing | mask_bad | command_unknown;

  assign command_valid = command_write & ~command_error;
  assign command_operation = operation;
  assign row_data = row;

  // access completion
  assign access_done = (access_valid & ~command_valid) | command_done;

  // register writes
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
      command_table <= '0;
      command_index <= '0;
      command_mask <= '0;
      address_written <= 1'b0;
      mask_written <= 1'b0;
      row_written <= '0;
    end else begin
      if (register_write & (access_address == ADDRESS_STATUS)) begin
        status <= status & ~access_write_data[2:0];
      end else if (command_write) begin
        status <= status | {command_unknown, mask_bad, registers_missing};
      end
      if (register_write & (access_address == ADDRESS_ADDR)) begin
        command_index <= access_write_data[8:0];
        command_table <= access_write_data[18:16];
        address_written <= 1'b1;
      end
      if (register_write & (access_address == ADDRESS_MASK)) begin
        command_mask <= access_write_data[3:0];
        mask_written <= 1'b1;
      end
      for (int word = 0; word < 4; word++) begin
        if (row_write[word]) begin
          row_written[word] <= 1'b1;
        end
      end
    end
  end

  // row words, each on a clock that its write or the reset opens
  for (genvar word = 0; word < 4; word++) begin : g_row
    logic        row_clock;
    logic [31:0] value;

    assign row_write[word] = register_write & (access_address == ADDRESS_ROW0 + 16'(word));

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (reset | row_write[word]),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      value <= reset ? 32'd0 : access_write_data;
    end

    assign row[word] = value;
  end

  // drop counters
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_pulse <= '0;
      drop_count <= '0;
    end else begin
      drop_pulse <= punt_drop;
      for (int slice = 0; slice < 4; slice++) begin
        if (drop_pulse[slice]) begin
          drop_count[slice] <= drop_count[slice] + 32'd1;
        end
      end
    end
  end

  // read multiplexer
  always_comb begin
    case (access_address)
      ADDRESS_ID: access_read_data = IDENTIFIER;
      ADDRESS_STATUS: access_read_data = {29'd0, status};
      ADDRESS_ADDR: access_read_data = {13'd0, command_table, 7'd0, command_index};
      ADDRESS_MASK: access_read_data = {28'd0, command_mask};
      ADDRESS_ROW0: access_read_data = row[0];
      ADDRESS_ROW1: access_read_data = row[1];
      ADDRESS_ROW2: access_read_data = row[2];
      ADDRESS_ROW3: access_read_data = row[3];
      ADDRESS_RDATA0: access_read_data = read_row[31:0];
      ADDRESS_RDATA1: access_read_data = read_row[63:32];
      ADDRESS_RDATA2: access_read_data = read_row[95:64];
      ADDRESS_RDATA3: access_read_data = read_row[127:96];
      ADDRESS_DROP0: access_read_data = drop_count[0];
      ADDRESS_DROP1: access_read_data = drop_count[1];
      ADDRESS_DROP2: access_read_data = drop_count[2];
      ADDRESS_DROP3: access_read_data = drop_count[3];
      default: access_read_data = 32'd0;
    endcase
  end

endmodule
