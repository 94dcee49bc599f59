// LMS engine with the arbiter and the kernel sequencer that grant it the bus.
module second_place_subsystem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] ref_data,
  input  logic        ref_valid,
  input  logic        lms_enable,
  input  logic [7:0]  lms_delay,
  input  logic [4:0]  lms_step,
  input  logic        block,
  input  logic        accepted_clear,
  input  logic        dropped_clear,
  input  logic        index_write,
  input  logic [7:0]  index_wdata,
  input  logic        free_seq_req,
  input  logic        host_req,
  input  logic [2:0]  host_op,
  input  logic [1:0]  host_slot,
  input  logic        host_half,
  input  logic [1:0]  host_wmask,
  input  logic [7:0]  host_addr,
  input  logic [63:0] host_data,
  input  logic [63:0] rsp_in_data,
  output logic        second_place
);

  logic        kernel_swap;
  logic        seq_busy;
  logic [7:0]  active_index;
  logic        seq_req;
  logic        sequencer_req;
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
  logic        host_grant;
  logic        lms_rsp_valid;
  logic        host_rsp_valid;
  logic [63:0] response;
  logic [15:0] accepted;
  logic [15:0] dropped;
  logic        upd_valid;
  logic [1:0]  upd_slot;
  logic [2:0]  upd_op;
  logic        upd_half;
  logic [1:0]  upd_wmask;
  logic [7:0]  upd_addr;
  logic [63:0] upd_data;

  ftic_kernel_seq u_kernel_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .index_write  (index_write),
    .index_wdata  (index_wdata),
    .active_index (active_index),
    .busy         (seq_busy),
    .seq_req      (sequencer_req),
    .seq_slot     (seq_slot),
    .seq_addr     (seq_addr),
    .seq_grant    (seq_grant),
    .kernel_swap  (kernel_swap)
  );

  // The bad input lets the load requests come from a free pin.
`ifdef FREE_SEQUENCER
  assign seq_req = free_seq_req;
`else
  assign seq_req = sequencer_req;
`endif

  ftic_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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
    .upd_valid      (upd_valid),
    .upd_slot       (upd_slot),
    .upd_op         (upd_op),
    .upd_half       (upd_half),
    .upd_wmask      (upd_wmask),
    .upd_addr       (upd_addr),
    .upd_data       (upd_data),
    .rsp_in_data    (rsp_in_data),
    .lms_rsp_valid  (lms_rsp_valid),
    .host_rsp_valid (host_rsp_valid),
    .rsp_data       (response)
  );

  ftic_lms u_lms (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .ref_data       (ref_data),
    .ref_valid      (ref_valid),
    .lms_enable     (lms_enable),
    .lms_delay      (lms_delay),
    .lms_step       (lms_step),
    .bist_active    (block),
    .kernel_swap    (kernel_swap),
    .accepted_clear (accepted_clear),
    .dropped_clear  (dropped_clear),
    .accepted       (accepted),
    .dropped        (dropped),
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

  assign second_place = u_lms.place_valid[1];

endmodule
