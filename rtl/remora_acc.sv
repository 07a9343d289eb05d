module remora_acc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         desc0_valid,
  input  logic [127:0] desc0_data,
  output logic         desc0_ready,
  input  logic         desc1_valid,
  input  logic [127:0] desc1_data,
  output logic         desc1_ready,
  input  logic         desc2_valid,
  input  logic [127:0] desc2_data,
  output logic         desc2_ready,
  input  logic         desc3_valid,
  input  logic [127:0] desc3_data,
  output logic         desc3_ready,
  output logic         res0_valid,
  output logic [127:0] res0_desc,
  output logic [31:0]  res0_result,
  input  logic         res0_ready,
  output logic         res1_valid,
  output logic [127:0] res1_desc,
  output logic [31:0]  res1_result,
  input  logic         res1_ready,
  output logic         res2_valid,
  output logic [127:0] res2_desc,
  output logic [31:0]  res2_result,
  input  logic         res2_ready,
  output logic         res3_valid,
  output logic [127:0] res3_desc,
  output logic [31:0]  res3_result,
  input  logic         res3_ready,
  output logic         punt_valid,
  output logic [127:0] punt_data,
  input  logic         punt_ready,
  input  logic         rp_req,
  input  logic         rp_write,
  input  logic [15:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic              core_reset;
  logic              port_close;
  logic [3:0]        desc_open;
  logic [3:0]        res_open;
  logic              punt_open;
  logic              reg_reset_core;
  logic              reg_reset;
  logic              reg_port_open;
  logic              core_reset_reg;

  logic [3:0]        slice_desc_valid;
  logic [3:0]        slice_desc_ready;
  logic [3:0]        slice_res_valid;
  logic [3:0]        slice_res_ready;
  logic [3:0]        slice_punt_valid;
  logic [3:0][63:0]  slice_punt_data;
  logic [3:0]        slice_punt_last;
  logic [3:0]        slice_punt_ready;
  logic [3:0]        slice_punt_drop;
  logic [3:0]        tbl_valid;
  logic [31:0]       tbl_data;
  logic [3:0]        rbk_valid;
  logic [3:0][31:0]  rbk_data;

  logic              access_valid;
  logic              access_write;
  logic [15:0]       access_address;
  logic [31:0]       access_write_data;
  logic              access_done;
  logic [31:0]       access_read_data;
  logic              command_valid;
  logic [1:0]        command_operation;
  logic [2:0]        command_table;
  logic [8:0]        command_index;
  logic [3:0]        command_mask;
  logic [127:0]      row_data;
  logic              command_done;
  logic [127:0]      read_row;

  logic              record_valid;
  logic [127:0]      record_data;
  logic              record_ready;
  logic              queue_valid;
  logic              queue_ready;

  logic              unused_scan;

  // resets
  reset_control u_reset_control (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .core_reset     (core_reset),
    .core_port_close (port_close),
    .reg_reset_core (reg_reset_core),
    .reg_reset      (reg_reset),
    .reg_port_open  (reg_port_open),
    .core_reset_reg (core_reset_reg)
  );

  // port gating, one gate flip-flop for each slice's descriptor ports, one for its result ports and one for punt,
  // so that every gate stands beside the ports that it closes
  port_gate u_gate_desc0 (
    .clk   (clk),
    .close (port_close),
    .open  (desc_open[0])
  );

  port_gate u_gate_desc1 (
    .clk   (clk),
    .close (port_close),
    .open  (desc_open[1])
  );

  port_gate u_gate_desc2 (
    .clk   (clk),
    .close (port_close),
    .open  (desc_open[2])
  );

  port_gate u_gate_desc3 (
    .clk   (clk),
    .close (port_close),
    .open  (desc_open[3])
  );

  port_gate u_gate_res0 (
    .clk   (clk),
    .close (port_close),
    .open  (res_open[0])
  );

  port_gate u_gate_res1 (
    .clk   (clk),
    .close (port_close),
    .open  (res_open[1])
  );

  port_gate u_gate_res2 (
    .clk   (clk),
    .close (port_close),
    .open  (res_open[2])
  );

  port_gate u_gate_res3 (
    .clk   (clk),
    .close (port_close),
    .open  (res_open[3])
  );

  port_gate u_gate_punt (
    .clk   (clk),
    .close (port_close),
    .open  (punt_open)
  );

  assign slice_desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid} & desc_open;
  assign slice_res_ready = {res3_ready, res2_ready, res1_ready, res0_ready} & res_open;
  assign {desc3_ready, desc2_ready, desc1_ready, desc0_ready} = slice_desc_ready & desc_open;
  assign {res3_valid, res2_valid, res1_valid, res0_valid} = slice_res_valid & res_open;
  assign punt_valid = queue_valid & punt_open;
  assign queue_ready = punt_ready & punt_open;

  // slices
  remora_slice u_slice0 (
    .clk         (clk),
    .rst_n       (~core_reset),
    .desc_valid  (slice_desc_valid[0]),
    .desc_data   (desc0_data),
    .desc_ready  (slice_desc_ready[0]),
    .res_valid   (slice_res_valid[0]),
    .res_desc    (res0_desc),
    .res_result  (res0_result),
    .res_ready   (slice_res_ready[0]),
    .punt_valid  (slice_punt_valid[0]),
    .punt_data   (slice_punt_data[0]),
    .punt_last   (slice_punt_last[0]),
    .punt_ready  (slice_punt_ready[0]),
    .punt_drop   (slice_punt_drop[0]),
    .tbl_valid   (tbl_valid[0]),
    .tbl_data    (tbl_data),
    .rbk_valid   (rbk_valid[0]),
    .rbk_data    (rbk_data[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  remora_slice u_slice1 (
    .clk         (clk),
    .rst_n       (~core_reset),
    .desc_valid  (slice_desc_valid[1]),
    .desc_data   (desc1_data),
    .desc_ready  (slice_desc_ready[1]),
    .res_valid   (slice_res_valid[1]),
    .res_desc    (res1_desc),
    .res_result  (res1_result),
    .res_ready   (slice_res_ready[1]),
    .punt_valid  (slice_punt_valid[1]),
    .punt_data   (slice_punt_data[1]),
    .punt_last   (slice_punt_last[1]),
    .punt_ready  (slice_punt_ready[1]),
    .punt_drop   (slice_punt_drop[1]),
    .tbl_valid   (tbl_valid[1]),
    .tbl_data    (tbl_data),
    .rbk_valid   (rbk_valid[1]),
    .rbk_data    (rbk_data[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  remora_slice u_slice2 (
    .clk         (clk),
    .rst_n       (~core_reset),
    .desc_valid  (slice_desc_valid[2]),
    .desc_data   (desc2_data),
    .desc_ready  (slice_desc_ready[2]),
    .res_valid   (slice_res_valid[2]),
    .res_desc    (res2_desc),
    .res_result  (res2_result),
    .res_ready   (slice_res_ready[2]),
    .punt_valid  (slice_punt_valid[2]),
    .punt_data   (slice_punt_data[2]),
    .punt_last   (slice_punt_last[2]),
    .punt_ready  (slice_punt_ready[2]),
    .punt_drop   (slice_punt_drop[2]),
    .tbl_valid   (tbl_valid[2]),
    .tbl_data    (tbl_data),
    .rbk_valid   (rbk_valid[2]),
    .rbk_data    (rbk_data[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  remora_slice u_slice3 (
    .clk         (clk),
    .rst_n       (~core_reset),
    .desc_valid  (slice_desc_valid[3]),
    .desc_data   (desc3_data),
    .desc_ready  (slice_desc_ready[3]),
    .res_valid   (slice_res_valid[3]),
    .res_desc    (res3_desc),
    .res_result  (res3_result),
    .res_ready   (slice_res_ready[3]),
    .punt_valid  (slice_punt_valid[3]),
    .punt_data   (slice_punt_data[3]),
    .punt_last   (slice_punt_last[3]),
    .punt_ready  (slice_punt_ready[3]),
    .punt_drop   (slice_punt_drop[3]),
    .tbl_valid   (tbl_valid[3]),
    .tbl_data    (tbl_data),
    .rbk_valid   (rbk_valid[3]),
    .rbk_data    (rbk_data[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  // the flow stitches the top's own chains onto bits 35:32
  assign scan_out[35:32] = 4'b0000;
  assign unused_scan = |scan_in[35:32];

  // register port and table operations
  reg_target u_reg_target (
    .reg_clk           (reg_clk),
    .reg_reset         (reg_reset),
    .reg_port_open     (reg_port_open),
    .core_reset_reg    (core_reset_reg),
    .rp_req            (rp_req),
    .rp_write          (rp_write),
    .rp_addr           (rp_addr),
    .rp_wdata          (rp_wdata),
    .rp_ack            (rp_ack),
    .rp_rdata          (rp_rdata),
    .clk               (clk),
    .reset             (core_reset),
    .reg_reset_core    (reg_reset_core),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  top_registers u_registers (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .command_valid     (command_valid),
    .command_operation (command_operation),
    .command_table     (command_table),
    .command_index     (command_index),
    .command_mask      (command_mask),
    .row_data          (row_data),
    .command_done      (command_done),
    .read_row          (read_row),
    .punt_drop         (slice_punt_drop)
  );

  table_engine u_table_engine (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .command_valid     (command_valid),
    .command_operation (command_operation),
    .command_table     (command_table),
    .command_index     (command_index),
    .command_mask      (command_mask),
    .row_data          (row_data),
    .command_done      (command_done),
    .read_row          (read_row),
    .tbl_valid         (tbl_valid),
    .tbl_data          (tbl_data),
    .rbk_valid         (rbk_valid),
    .rbk_data          (rbk_data)
  );

  // punt path
  punt_merge u_punt_merge (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .port_open        (punt_open),
    .slice_punt_valid (slice_punt_valid),
    .slice_punt_data  (slice_punt_data),
    .slice_punt_last  (slice_punt_last),
    .slice_punt_ready (slice_punt_ready),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_ready     (record_ready)
  );

  punt_fifo u_punt_fifo (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .punt_valid   (queue_valid),
    .punt_data    (punt_data),
    .punt_ready   (queue_ready)
  );

endmodule
