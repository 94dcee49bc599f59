// The LMS engine's second waiting place never holds a word.
module second_place_props (
  input         clk,
  input         rst_n,
  input  [15:0] ref_data,
  input         ref_valid,
  input         lms_enable,
  input  [7:0]  lms_delay,
  input  [4:0]  lms_step,
  input         block,
  input         accepted_clear,
  input         dropped_clear,
  input         index_write,
  input  [7:0]  index_wdata,
  input         free_seq_req,
  input         host_req,
  input  [2:0]  host_op,
  input  [1:0]  host_slot,
  input         host_half,
  input  [1:0]  host_wmask,
  input  [7:0]  host_addr,
  input  [63:0] host_data,
  input  [63:0] rsp_in_data
);

  reg  started = 1'b0;
  wire second_place;

  always @(posedge clk)
    started <= 1'b1;

  // RESET
  // rst_n is low in the first cycle and free after it.
  always @(*)
    if (!started)
      assume (!rst_n);

  second_place_subsystem u_subsystem (
    .clk            (clk),
    .rst_n          (rst_n),
    .ref_data       (ref_data),
    .ref_valid      (ref_valid),
    .lms_enable     (lms_enable),
    .lms_delay      (lms_delay),
    .lms_step       (lms_step),
    .block          (block),
    .accepted_clear (accepted_clear),
    .dropped_clear  (dropped_clear),
    .index_write    (index_write),
    .index_wdata    (index_wdata),
    .free_seq_req   (free_seq_req),
    .host_req       (host_req),
    .host_op        (host_op),
    .host_slot      (host_slot),
    .host_half      (host_half),
    .host_wmask     (host_wmask),
    .host_addr      (host_addr),
    .host_data      (host_data),
    .rsp_in_data    (rsp_in_data),
    .second_place   (second_place)
  );

  always @(*)
    if (started)
      assert (!second_place);

endmodule
