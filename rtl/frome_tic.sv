// FROME-TIC top: the four phase partitions and the east-end and south-band logic around them.
module frome_tic (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [13:0] adc0_data,
  input  logic [13:0] adc1_data,
  input  logic [13:0] adc2_data,
  input  logic [13:0] adc3_data,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic [15:0] ref_data,
  input  logic        ref_valid,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,        // 4 and 5 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out,
  input  logic        mbist_mode,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // RESETS
  logic rst_sync_n;
  logic reg_rst_sync_n;

  ftic_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  ftic_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  // PARTITION NETS
  localparam int MEMORY_LENGTH = 2;     // must match the ftic_phase default
  localparam int NEIGHBOUR_BITS = 10 * (MEMORY_LENGTH - 1);

  logic [NEIGHBOUR_BITS-1:0] smp_e_out [4];
  logic [NEIGHBOUR_BITS-1:0] wrap_e_in [4];
  logic [NEIGHBOUR_BITS-1:0] wrap_w_out [4];
  logic [NEIGHBOUR_BITS-1:0] wrap;
  logic [63:0] out_e_out [4];
  logic        upd_valid [5];   // index 4 is the command register
  logic [1:0]  upd_slot [5];
  logic [2:0]  upd_op [5];
  logic        upd_half [5];
  logic [1:0]  upd_wmask [5];
  logic [7:0]  upd_addr [5];
  logic [63:0] upd_data [5];
  logic        rsp_valid [4];
  logic [63:0] rsp_data [4];
  logic [3:0]  partition_scan [4];
  logic [3:0]  partition_fail [4];

  logic        kernel_swap;
  logic [3:0]  bypass;             // one per phase
  logic        mbist_hold;
  logic        mbist_en;
  logic        mbist_req;
  logic        mbist_we;
  logic        mbist_port_b;
  logic [7:0]  mbist_addr;
  logic        mbist_data;
  logic        mbist_check;
  logic        mbist_clear;

  // Partition 0 has nothing to its west, and its own wrap and bus outputs go nowhere.
  assign wrap_e_in[3] = wrap;
  assign wrap_e_in[2] = wrap_w_out[3];
  assign wrap_e_in[1] = wrap_w_out[2];
  assign wrap_e_in[0] = wrap_w_out[1];

  // PARTITIONS
  ftic_phase u_phase0 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slot            (2'd0),

    .adc_data        (adc0_data),
    .smp_w_in        ('0),
    .smp_e_out       (smp_e_out[0]),
    .wrap_e_in       (wrap_e_in[0]),
    .wrap_w_out      (wrap_w_out[0]),
    .out_w_in        (64'd0),
    .out_e_out       (out_e_out[0]),

    .upd_e_in_valid  (upd_valid[1]),
    .upd_e_in_slot   (upd_slot[1]),
    .upd_e_in_op     (upd_op[1]),
    .upd_e_in_half   (upd_half[1]),
    .upd_e_in_wmask  (upd_wmask[1]),
    .upd_e_in_addr   (upd_addr[1]),
    .upd_e_in_data   (upd_data[1]),
    .upd_w_out_valid (upd_valid[0]),
    .upd_w_out_slot  (upd_slot[0]),
    .upd_w_out_op    (upd_op[0]),
    .upd_w_out_half  (upd_half[0]),
    .upd_w_out_wmask (upd_wmask[0]),
    .upd_w_out_addr  (upd_addr[0]),
    .upd_w_out_data  (upd_data[0]),
    .rsp_w_in_valid  (1'b0),
    .rsp_w_in_data   (64'd0),
    .rsp_e_out_valid (rsp_valid[0]),
    .rsp_e_out_data  (rsp_data[0]),

    .kernel_swap     (kernel_swap),
    .bypass          (bypass[0]),
    .mbist_hold      (mbist_hold),
    .mbist_en        (mbist_en),
    .mbist_req       (mbist_req),
    .mbist_we        (mbist_we),
    .mbist_port_b    (mbist_port_b),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_check     (mbist_check),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (partition_fail[0]),

    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (partition_scan[0])
  );

  ftic_phase u_phase1 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slot            (2'd1),

    .adc_data        (adc1_data),
    .smp_w_in        (smp_e_out[0]),
    .smp_e_out       (smp_e_out[1]),
    .wrap_e_in       (wrap_e_in[1]),
    .wrap_w_out      (wrap_w_out[1]),
    .out_w_in        (out_e_out[0]),
    .out_e_out       (out_e_out[1]),

    .upd_e_in_valid  (upd_valid[2]),
    .upd_e_in_slot   (upd_slot[2]),
    .upd_e_in_op     (upd_op[2]),
    .upd_e_in_half   (upd_half[2]),
    .upd_e_in_wmask  (upd_wmask[2]),
    .upd_e_in_addr   (upd_addr[2]),
    .upd_e_in_data   (upd_data[2]),
    .upd_w_out_valid (upd_valid[1]),
    .upd_w_out_slot  (upd_slot[1]),
    .upd_w_out_op    (upd_op[1]),
    .upd_w_out_half  (upd_half[1]),
    .upd_w_out_wmask (upd_wmask[1]),
    .upd_w_out_addr  (upd_addr[1]),
    .upd_w_out_data  (upd_data[1]),
    .rsp_w_in_valid  (rsp_valid[0]),
    .rsp_w_in_data   (rsp_data[0]),
    .rsp_e_out_valid (rsp_valid[1]),
    .rsp_e_out_data  (rsp_data[1]),

    .kernel_swap     (kernel_swap),
    .bypass          (bypass[1]),
    .mbist_hold      (mbist_hold),
    .mbist_en        (mbist_en),
    .mbist_req       (mbist_req),
    .mbist_we        (mbist_we),
    .mbist_port_b    (mbist_port_b),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_check     (mbist_check),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (partition_fail[1]),

    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (partition_scan[0]),
    .scan_out        (partition_scan[1])
  );

  ftic_phase u_phase2 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slot            (2'd2),

    .adc_data        (adc2_data),
    .smp_w_in        (smp_e_out[1]),
    .smp_e_out       (smp_e_out[2]),
    .wrap_e_in       (wrap_e_in[2]),
    .wrap_w_out      (wrap_w_out[2]),
    .out_w_in        (out_e_out[1]),
    .out_e_out       (out_e_out[2]),

    .upd_e_in_valid  (upd_valid[3]),
    .upd_e_in_slot   (upd_slot[3]),
    .upd_e_in_op     (upd_op[3]),
    .upd_e_in_half   (upd_half[3]),
    .upd_e_in_wmask  (upd_wmask[3]),
    .upd_e_in_addr   (upd_addr[3]),
    .upd_e_in_data   (upd_data[3]),
    .upd_w_out_valid (upd_valid[2]),
    .upd_w_out_slot  (upd_slot[2]),
    .upd_w_out_op    (upd_op[2]),
    .upd_w_out_half  (upd_half[2]),
    .upd_w_out_wmask (upd_wmask[2]),
    .upd_w_out_addr  (upd_addr[2]),
    .upd_w_out_data  (upd_data[2]),
    .rsp_w_in_valid  (rsp_valid[1]),
    .rsp_w_in_data   (rsp_data[1]),
    .rsp_e_out_valid (rsp_valid[2]),
    .rsp_e_out_data  (rsp_data[2]),

    .kernel_swap     (kernel_swap),
    .bypass          (bypass[2]),
    .mbist_hold      (mbist_hold),
    .mbist_en        (mbist_en),
    .mbist_req       (mbist_req),
    .mbist_we        (mbist_we),
    .mbist_port_b    (mbist_port_b),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_check     (mbist_check),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (partition_fail[2]),

    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (partition_scan[1]),
    .scan_out        (partition_scan[2])
  );

  ftic_phase u_phase3 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slot            (2'd3),

    .adc_data        (adc3_data),
    .smp_w_in        (smp_e_out[2]),
    .smp_e_out       (smp_e_out[3]),
    .wrap_e_in       (wrap_e_in[3]),
    .wrap_w_out      (wrap_w_out[3]),
    .out_w_in        (out_e_out[2]),
    .out_e_out       (out_e_out[3]),

    .upd_e_in_valid  (upd_valid[4]),
    .upd_e_in_slot   (upd_slot[4]),
    .upd_e_in_op     (upd_op[4]),
    .upd_e_in_half   (upd_half[4]),
    .upd_e_in_wmask  (upd_wmask[4]),
    .upd_e_in_addr   (upd_addr[4]),
    .upd_e_in_data   (upd_data[4]),
    .upd_w_out_valid (upd_valid[3]),
    .upd_w_out_slot  (upd_slot[3]),
    .upd_w_out_op    (upd_op[3]),
    .upd_w_out_half  (upd_half[3]),
    .upd_w_out_wmask (upd_wmask[3]),
    .upd_w_out_addr  (upd_addr[3]),
    .upd_w_out_data  (upd_data[3]),
    .rsp_w_in_valid  (rsp_valid[2]),
    .rsp_w_in_data   (rsp_data[2]),
    .rsp_e_out_valid (rsp_valid[3]),
    .rsp_e_out_data  (rsp_data[3]),

    .kernel_swap     (kernel_swap),
    .bypass          (bypass[3]),
    .mbist_hold      (mbist_hold),
    .mbist_en        (mbist_en),
    .mbist_req       (mbist_req),
    .mbist_we        (mbist_we),
    .mbist_port_b    (mbist_port_b),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_check     (mbist_check),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (partition_fail[3]),

    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (partition_scan[2]),
    .scan_out        (partition_scan[3])
  );

  // WRAP REGISTER
  ftic_wrap_reg #(
    .WIDTH (NEIGHBOUR_BITS)
  ) u_wrap_reg (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .phase3_word (smp_e_out[3]),
    .wrap        (wrap)
  );

  // OUTPUT COMBINER
  logic       bypass_enable;
  logic [3:0] phase_bypass;

  ftic_combiner u_combiner (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .chain         (out_e_out[3]),
    .bypass_enable (bypass_enable),
    .phase_bypass  (phase_bypass),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .bypass        (bypass)
  );

  // ARBITER
  logic        block;
  logic        seq_req;
  logic [1:0]  seq_slot;
  logic [7:0]  seq_addr;
  logic        seq_grant;
  logic        lms_req;
  logic [2:0]  lms_op;
  logic [1:0]  lms_slot;
  logic        lms_half;
  logic [7:0]  lms_addr;
  logic [63:0] lms_data;
  logic        lms_open;
  logic        lms_grant;
  logic        host_req;
  logic [2:0]  host_op;
  logic [1:0]  host_slot;
  logic        host_half;
  logic [1:0]  host_wmask;
  logic [7:0]  host_addr;
  logic [63:0] host_data;
  logic        host_grant;
  logic        lms_rsp_valid;
  logic        host_rsp_valid;
  logic [63:0] response;

  ftic_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .block          (block),
    .seq_req        (seq_req),
    .seq_slot       (seq_slot),
    .seq_addr       (seq_addr),
    .seq_grant      (seq_grant),
    .lms_req        (lms_req),
    .lms_op         (lms_op),
    .lms_slot       (lms_slot),
    .lms_half       (lms_half),
    .lms_addr       (lms_addr),
    .lms_data       (lms_data),
    .lms_open       (lms_open),
    .lms_grant      (lms_grant),
    .host_req       (host_req),
    .host_op        (host_op),
    .host_slot      (host_slot),
    .host_half      (host_half),
    .host_wmask     (host_wmask),
    .host_addr      (host_addr),
    .host_data      (host_data),
    .host_grant     (host_grant),
    .upd_valid      (upd_valid[4]),
    .upd_slot       (upd_slot[4]),
    .upd_op         (upd_op[4]),
    .upd_half       (upd_half[4]),
    .upd_wmask      (upd_wmask[4]),
    .upd_addr       (upd_addr[4]),
    .upd_data       (upd_data[4]),
    .rsp_in_data    (rsp_data[3]),
    .lms_rsp_valid  (lms_rsp_valid),
    .host_rsp_valid (host_rsp_valid),
    .rsp_data       (response)
  );

  // LMS ENGINE
  logic        lms_enable;
  logic [7:0]  lms_delay;
  logic [4:0]  lms_step;
  logic        accepted_clear;
  logic        dropped_clear;
  logic [15:0] lms_accepted;
  logic [15:0] lms_dropped;

  ftic_lms u_lms (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .ref_data       (ref_data),
    .ref_valid      (ref_valid),
    .lms_enable     (lms_enable),
    .lms_delay      (lms_delay),
    .lms_step       (lms_step),
    .bist_active    (block),
    .kernel_swap    (kernel_swap),
    .accepted_clear (accepted_clear),
    .dropped_clear  (dropped_clear),
    .accepted       (lms_accepted),
    .dropped        (lms_dropped),
    .lms_req        (lms_req),
    .lms_op         (lms_op),
    .lms_slot       (lms_slot),
    .lms_half       (lms_half),
    .lms_addr       (lms_addr),
    .lms_data       (lms_data),
    .lms_open       (lms_open),
    .lms_grant      (lms_grant),
    .lms_rsp_valid  (lms_rsp_valid),
    .rsp_data       (response)
  );

  // KERNEL SEQUENCER
  logic       index_write;
  logic [7:0] index_wdata;
  logic [7:0] active_index;
  logic       seq_busy;

  ftic_kernel_seq u_kernel_seq (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .index_write  (index_write),
    .index_wdata  (index_wdata),
    .active_index (active_index),
    .busy         (seq_busy),
    .seq_req      (seq_req),
    .seq_slot     (seq_slot),
    .seq_addr     (seq_addr),
    .seq_grant    (seq_grant),
    .kernel_swap  (kernel_swap)
  );

  // MEMORY BIST
  logic [15:0] fail_vector;

  ftic_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .mbist_mode   (mbist_mode),
    .block        (block),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .fail_vector  (fail_vector),
    .fail_in      ({partition_fail[3], partition_fail[2], partition_fail[1], partition_fail[0]}),
    .mbist_hold   (mbist_hold),
    .mbist_en     (mbist_en),
    .mbist_req    (mbist_req),
    .mbist_we     (mbist_we),
    .mbist_port_b (mbist_port_b),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_check  (mbist_check),
    .mbist_clear  (mbist_clear)
  );

  // REGISTER PORT
  logic        request;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  ftic_regport u_regport (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_sync_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .hold_we     (hold_we),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  ftic_regfile u_regfile (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .request        (request),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .bypass_enable  (bypass_enable),
    .phase_bypass   (phase_bypass),
    .lms_enable     (lms_enable),
    .lms_delay      (lms_delay),
    .lms_step       (lms_step),
    .index_write    (index_write),
    .index_wdata    (index_wdata),
    .active_index   (active_index),
    .seq_busy       (seq_busy),
    .bist_active    (block),
    .bist_done      (mbist_done),
    .bist_fail      (mbist_fail),
    .fail_vector    (fail_vector),
    .lms_accepted   (lms_accepted),
    .lms_dropped    (lms_dropped),
    .accepted_clear (accepted_clear),
    .dropped_clear  (dropped_clear),
    .host_req       (host_req),
    .host_op        (host_op),
    .host_slot      (host_slot),
    .host_half      (host_half),
    .host_wmask     (host_wmask),
    .host_addr      (host_addr),
    .host_data      (host_data),
    .host_grant     (host_grant),
    .host_rsp_valid (host_rsp_valid),
    .rsp_data       (response)
  );

  // SCAN
  assign scan_out = {2'b00, partition_scan[3]};

endmodule
