// One phase of the interleave corrector, hardened once and placed four times.
module ftic_phase #(
  parameter int MEMORY_LENGTH = 2,
  localparam int TERMS = 3 * MEMORY_LENGTH - 1,
  localparam int FIRST_HALF_BITS = 16 * ((TERMS + 1) / 2),
  localparam int SECOND_HALF_BITS = 16 * (TERMS / 2),
  localparam int NEIGHBOUR_BITS = 10 * (MEMORY_LENGTH - 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                slot,

  // SAMPLES
  input  logic [13:0]               adc_data,
  input  logic [NEIGHBOUR_BITS-1:0] smp_w_in,
  output logic [NEIGHBOUR_BITS-1:0] smp_e_out,
  input  logic [NEIGHBOUR_BITS-1:0] wrap_e_in,
  output logic [NEIGHBOUR_BITS-1:0] wrap_w_out,

  // OUTPUT CHAIN
  input  logic [63:0]               out_w_in,
  output logic [63:0]               out_e_out,

  // UPDATE AND RESPONSE BUS
  input  logic                      upd_e_in_valid,
  input  logic [1:0]                upd_e_in_slot,
  input  logic [2:0]                upd_e_in_op,
  input  logic                      upd_e_in_half,
  input  logic [1:0]                upd_e_in_wmask,
  input  logic [7:0]                upd_e_in_addr,
  input  logic [63:0]               upd_e_in_data,
  output logic                      upd_w_out_valid,
  output logic [1:0]                upd_w_out_slot,
  output logic [2:0]                upd_w_out_op,
  output logic                      upd_w_out_half,
  output logic [1:0]                upd_w_out_wmask,
  output logic [7:0]                upd_w_out_addr,
  output logic [63:0]               upd_w_out_data,
  input  logic                      rsp_w_in_valid,
  input  logic [63:0]               rsp_w_in_data,
  output logic                      rsp_e_out_valid,
  output logic [63:0]               rsp_e_out_data,

  // SOUTH CONTROLS
  input  logic                      kernel_swap,
  input  logic                      bypass,

  // MEMORY BIST
  input  logic                      mbist_hold,
  input  logic                      mbist_en,
  input  logic                      mbist_req,
  input  logic                      mbist_we,
  input  logic                      mbist_port_b,
  input  logic [7:0]                mbist_addr,
  input  logic                      mbist_data,
  input  logic                      mbist_check,
  input  logic                      mbist_clear,
  output logic [3:0]                mbist_fail,

  // SCAN
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  logic [13:0]                current;
  logic [NEIGHBOUR_BITS-1:0]  neighbours;
  logic                       sample_valid;
  logic [TERMS-1:0][15:0]     regressor;
  logic [13:0]                regressor_current;
  logic [NEIGHBOUR_BITS-1:0]  regressor_neighbours;
  logic                       regressor_valid;
  logic [15:0]                corrected;
  logic [63:0]                entry;

  logic [TERMS-1:0][15:0]     active;
  logic [7:0]                 active_index;
  logic [1:0][63:0]           active_bits;
  logic [TERMS-1:0][15:0]     bank_kernel;

  logic                       command_acting;
  logic                       bank_read;
  logic                       history_read;
  logic                       history_hit;
  logic                       active_write;
  logic                       shadow_load;
  logic                       bank_add;
  logic [1:0][63:0]           kernel_data;
  logic                       add_write;
  logic                       add_half;
  logic [7:0]                 add_address;
  logic [FIRST_HALF_BITS-1:0] add_steps;
  logic                       load_done;
  logic [7:0]                 load_address;

  logic                       history_writing;
  logic [7:0]                 history_address;
  logic [63:0]                history_data;
  logic [63:0]                history_data_a;

  logic                       hold;
  logic                       bist_enable;
  logic                       bist_select_a;
  logic                       bist_select_b;
  logic                       bist_write;
  logic                       bist_read;
  logic [7:0]                 bist_address;
  logic                       bist_pattern;

  // PARAMETER CHECK
  // Elaboration stops here when a kernel half no longer fits a 64-bit macro, or when no neighbour sample is used.
  if (TERMS > 8) begin : g_kernel_set_overflow
    memory_length_exceeds_kernel_set u_check ();
  end

  if (MEMORY_LENGTH < 2) begin : g_no_neighbour
    memory_length_below_two u_check ();
  end

  // FEEDTHROUGH AND SCAN
  assign wrap_w_out = wrap_e_in;
  assign scan_out = '0;

  // SAMPLE PATH
  ftic_sample_stage #(
    .MEMORY_LENGTH (MEMORY_LENGTH)
  ) u_sample_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot       (slot),
    .adc_data   (adc_data),
    .smp_w_in   (smp_w_in),
    .wrap_e_in  (wrap_e_in),
    .smp_e_out  (smp_e_out),
    .current    (current),
    .neighbours (neighbours),
    .valid      (sample_valid)
  );

  ftic_regressors #(
    .MEMORY_LENGTH (MEMORY_LENGTH)
  ) u_regressors (
    .clk                (clk),
    .rst_n              (rst_n),
    .current            (current),
    .neighbours         (neighbours),
    .valid              (sample_valid),
    .regressor          (regressor),
    .current_delayed    (regressor_current),
    .neighbours_delayed (regressor_neighbours),
    .valid_delayed      (regressor_valid)
  );

  ftic_kernel_mac #(
    .MEMORY_LENGTH (MEMORY_LENGTH)
  ) u_kernel_mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .bypass       (bypass),
    .regressor    (regressor),
    .kernel       (active),
    .kernel_index (active_index),
    .current      (regressor_current),
    .neighbours   (regressor_neighbours),
    .valid        (regressor_valid),
    .corrected    (corrected),
    .entry        (entry)
  );

  ftic_out_chain u_out_chain (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot            (slot),
    .corrected       (corrected),
    .corrected_edge8 (entry[10 * MEMORY_LENGTH +: 16]),
    .out_w_in        (out_w_in),
    .out_e_out       (out_e_out)
  );

  // KERNEL
  ftic_kernel_regs #(
    .MEMORY_LENGTH (MEMORY_LENGTH)
  ) u_kernel_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .kernel_swap  (kernel_swap),
    .active_write (active_write),
    .command_half (upd_w_out_half),
    .command_mask (upd_w_out_wmask),
    .command_data (upd_w_out_data[FIRST_HALF_BITS-1:0]),
    .add_write    (add_write),
    .add_half     (add_half),
    .add_address  (add_address),
    .add_steps    (add_steps),
    .load_done    (load_done),
    .load_address (load_address),
    .load_data    (bank_kernel),
    .active       (active),
    .active_index (active_index),
    .active_bits  (active_bits)
  );

  assign bank_kernel = {kernel_data[1][SECOND_HALF_BITS-1:0], kernel_data[0][FIRST_HALF_BITS-1:0]};

  ftic_kernel_bank #(
    .MEMORY_LENGTH (MEMORY_LENGTH)
  ) u_kernel_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .command_acting  (command_acting),
    .bank_add        (bank_add),
    .shadow_load     (shadow_load),
    .command_op      (upd_w_out_op),
    .command_half    (upd_w_out_half),
    .command_mask    (upd_w_out_wmask),
    .command_address (upd_w_out_addr),
    .command_data    (upd_w_out_data[FIRST_HALF_BITS-1:0]),
    .bist_enable     (bist_enable),
    .bist_select     (bist_select_a),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_pattern    (bist_pattern),
    .read_data       (kernel_data),
    .add_write       (add_write),
    .add_half        (add_half),
    .add_address     (add_address),
    .add_steps       (add_steps),
    .load_done       (load_done),
    .load_address    (load_address)
  );

  // HISTORY
  ftic_history u_history (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .entry           (entry),
    .history_read    (history_read),
    .history_hit     (history_hit),
    .command_address (upd_w_out_addr),
    .bist_enable     (bist_enable),
    .bist_select_a   (bist_select_a),
    .bist_select_b   (bist_select_b),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_pattern    (bist_pattern),
    .writing         (history_writing),
    .write_address   (history_address),
    .read_data       (history_data),
    .read_data_a     (history_data_a)
  );

  // BUS
  ftic_bus_node u_bus_node (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot            (slot),
    .upd_e_in_valid  (upd_e_in_valid),
    .upd_e_in_slot   (upd_e_in_slot),
    .upd_e_in_op     (upd_e_in_op),
    .upd_e_in_half   (upd_e_in_half),
    .upd_e_in_wmask  (upd_e_in_wmask),
    .upd_e_in_addr   (upd_e_in_addr),
    .upd_e_in_data   (upd_e_in_data),
    .upd_w_out_valid (upd_w_out_valid),
    .upd_w_out_slot  (upd_w_out_slot),
    .upd_w_out_op    (upd_w_out_op),
    .upd_w_out_half  (upd_w_out_half),
    .upd_w_out_wmask (upd_w_out_wmask),
    .upd_w_out_addr  (upd_w_out_addr),
    .upd_w_out_data  (upd_w_out_data),
    .rsp_w_in_valid  (rsp_w_in_valid),
    .rsp_w_in_data   (rsp_w_in_data),
    .rsp_e_out_valid (rsp_e_out_valid),
    .rsp_e_out_data  (rsp_e_out_data),
    .acting          (command_acting),
    .bank_read       (bank_read),
    .history_read    (history_read),
    .history_hit     (history_hit),
    .active_write    (active_write),
    .shadow_load     (shadow_load),
    .bank_add        (bank_add),
    .kernel_data     (kernel_data),
    .history_data    (history_data),
    .active_bits     (active_bits),
    .history_writing (history_writing),
    .history_address (history_address),
    .history_entry   (entry)
  );

  // MEMORY BIST
  ftic_bist_collar #(
    .MEMORY_LENGTH (MEMORY_LENGTH)
  ) u_bist_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .mbist_hold     (mbist_hold),
    .mbist_en       (mbist_en),
    .mbist_req      (mbist_req),
    .mbist_we       (mbist_we),
    .mbist_port_b   (mbist_port_b),
    .mbist_addr     (mbist_addr),
    .mbist_data     (mbist_data),
    .mbist_check    (mbist_check),
    .mbist_clear    (mbist_clear),
    .mbist_fail     (mbist_fail),
    .hold           (hold),
    .bist_enable    (bist_enable),
    .bist_select_a  (bist_select_a),
    .bist_select_b  (bist_select_b),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_pattern   (bist_pattern),
    .kernel_data    (kernel_data),
    .history_data_a (history_data_a),
    .history_data_b (history_data)
  );

endmodule
