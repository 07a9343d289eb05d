module reg_target (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_port_open,
  input  logic        core_reset_reg,
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_reset_core,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic        request_in;
  logic        write_in;
  logic [15:0] address_in;
  logic [31:0] write_data_in;
  logic        request;
  logic        waiting;
  logic        abandoned;
  logic        core_acknowledge;
  logic        start;
  logic [31:0] read_data;
  logic        synced_acknowledge;
  logic        acknowledge_allowed;
  logic        acknowledge_out;

  // port registers. they follow the port through a register port reset too, so that a transfer held across that
  // reset is not started twice. The lines are taken only while rp_req is high, because the core can still start
  // an access for two cycles after request_in has fallen, and the host may already drive its next transfer then.
  always_ff @(posedge reg_clk) begin
    request_in <= rp_req;
    if (rp_req) begin
      write_in <= rp_write;
      address_in <= rp_addr;
      write_data_in <= rp_wdata;
    end
  end

  // A core reset clears the core side, which would then start the held transfer again. Once rp_ack has been given
  // for the present request, a core reset withholds that request from the core until rp_req falls.
  logic acknowledged;
  logic withheld;
  logic withhold;
  logic request_out;

  assign withhold = request_in & (withheld | (core_reset_reg & (acknowledged | acknowledge_out)));

  always_ff @(posedge reg_clk) begin
    acknowledged <= request_in & (acknowledged | acknowledge_out);
    withheld <= withhold;
    request_out <= rp_req & ~withhold;
  end

  // core side
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_out),
    .q   (request)
  );

  // a request still high when either reset ends is served again from the start, unless it was withheld above
  assign start = request & ~waiting & ~core_acknowledge & ~reg_reset_core;

  // A request that falls before its access is done was dropped by a register port reset. That access still
  // finishes, unacknowledged, so that its completion cannot answer the host's next request.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      waiting <= 1'b0;
      abandoned <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      access_valid <= start;
      if (start) begin
        waiting <= 1'b1;
      end else if (access_done) begin
        waiting <= 1'b0;
      end
      if (start) begin
        abandoned <= 1'b0;
      end else if (waiting & ~request) begin
        abandoned <= 1'b1;
      end
      if (waiting & access_done & request & ~abandoned) begin
        core_acknowledge <= 1'b1;
      end else if (~request) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // address, direction and write data are steady while the synchronized request is high
  always_ff @(posedge clk) begin
    if (reset) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else if (start) begin
      access_write <= write_in;
      access_address <= address_in;
      access_write_data <= write_data_in;
    end
  end

  // kept through a core reset so that an acknowledge already on its way returns its own data
  always_ff @(posedge clk) begin
    if (waiting & access_done) begin
      read_data <= access_read_data;
    end
  end

  // register port side
  sync_2ff u_acknowledge_sync (
    .clk (reg_clk),
    .d   (core_acknowledge),
    .q   (synced_acknowledge)
  );

  assign acknowledge_allowed = synced_acknowledge & ~core_reset_reg;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      acknowledge_out <= 1'b0;
      rp_rdata <= '0;
    end else begin
      acknowledge_out <= acknowledge_allowed;
      if (acknowledge_allowed & ~acknowledge_out) begin
        rp_rdata <= read_data;
      end
    end
  end

  assign rp_ack = acknowledge_out & reg_port_open;

endmodule
