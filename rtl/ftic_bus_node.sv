// Update bus register, command decode and the response path of one partition.
module ftic_bus_node (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       slot,

  input  logic             upd_e_in_valid,
  input  logic [1:0]       upd_e_in_slot,
  input  logic [2:0]       upd_e_in_op,
  input  logic             upd_e_in_half,
  input  logic [1:0]       upd_e_in_wmask,
  input  logic [7:0]       upd_e_in_addr,
  input  logic [63:0]      upd_e_in_data,
  output logic             upd_w_out_valid,
  output logic [1:0]       upd_w_out_slot,
  output logic [2:0]       upd_w_out_op,
  output logic             upd_w_out_half,
  output logic [1:0]       upd_w_out_wmask,
  output logic [7:0]       upd_w_out_addr,
  output logic [63:0]      upd_w_out_data,

  input  logic             rsp_w_in_valid,
  input  logic [63:0]      rsp_w_in_data,
  output logic             rsp_e_out_valid,
  output logic [63:0]      rsp_e_out_data,

  output logic             acting,          // valid command for this slot
  output logic             bank_read,
  output logic             history_read,
  output logic             history_hit,     // the read meets the write of its entry
  output logic             active_write,
  output logic             shadow_load,
  output logic             bank_add,

  input  logic [1:0][63:0] kernel_data,
  input  logic [63:0]      history_data,
  input  logic [1:0][63:0] active_bits,
  input  logic             history_writing,
  input  logic [7:0]       history_address,
  input  logic [63:0]      history_entry
);

  localparam logic [2:0] KBANK_READ = 3'd0;
  localparam logic [2:0] KBANK_WRITE = 3'd1;
  localparam logic [2:0] HIST_READ = 3'd2;
  localparam logic [2:0] ACTIVE_READ = 3'd3;
  localparam logic [2:0] ACTIVE_WRITE = 3'd4;
  localparam logic [2:0] SHADOW_LOAD = 3'd5;
  localparam logic [2:0] KBANK_ADD = 3'd6;

  logic        active_read;
  logic        side_load;
  logic [63:0] side_value;

  logic        response_valid [1:2];
  logic        response_kernel [1:2];
  logic        response_half [1:2];
  logic        response_side [1:2];
  logic [63:0] side_first;
  logic [63:0] side_second;
  logic        side_clk [1:2];

  logic        own_valid;
  logic [63:0] own_data;
  logic        delay_valid [1:6];
  logic [63:0] delay_data [1:6];
  logic        delay_clk [1:6];
  logic        insert_valid;
  logic [63:0] insert_data;

  // BUS REGISTER
  // Only valid is reset. The other fields drive the kernel macros' address,
  // data, mask and enables, which must not move when rst_n is asserted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_w_out_valid <= 1'b0;
    end else begin
      upd_w_out_valid <= upd_e_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    upd_w_out_slot <= upd_e_in_slot;
    upd_w_out_op <= upd_e_in_op;
    upd_w_out_half <= upd_e_in_half;
    upd_w_out_wmask <= upd_e_in_wmask;
    upd_w_out_addr <= upd_e_in_addr;
    upd_w_out_data <= upd_e_in_data;
  end

  // DECODE
  assign acting = upd_w_out_valid & (upd_w_out_slot == slot);
  assign bank_read = acting & (upd_w_out_op == KBANK_READ);
  assign history_read = acting & (upd_w_out_op == HIST_READ);
  assign active_read = acting & (upd_w_out_op == ACTIVE_READ);
  assign active_write = acting & (upd_w_out_op == ACTIVE_WRITE);
  assign shadow_load = acting & (upd_w_out_op == SHADOW_LOAD);
  assign bank_add = acting & (upd_w_out_op == KBANK_ADD);

  // SIDE DATA
  // A history read of the entry being written takes the entry from the side register, and the macro is not read.
  assign history_hit = history_read & history_writing & (upd_w_out_addr == history_address);
  assign side_load = active_read | history_hit;
  assign side_value = active_read ? active_bits[upd_w_out_half] : history_entry;

  ftic_clock_gate u_side_gate_1 (
    .clk       (clk),
    .enable    (side_load),
    .scan_en   (scan_en),
    .gated_clk (side_clk[1])
  );

  ftic_clock_gate u_side_gate_2 (
    .clk       (clk),
    .enable    (response_side[1]),
    .scan_en   (scan_en),
    .gated_clk (side_clk[2])
  );

  always_ff @(posedge side_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      side_first <= '0;
    end else begin
      side_first <= side_value;
    end
  end

  always_ff @(posedge side_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      side_second <= '0;
    end else begin
      side_second <= side_first;
    end
  end

  // READ TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 1; d <= 2; d++) begin
        response_valid[d] <= 1'b0;
        response_kernel[d] <= 1'b0;
        response_half[d] <= 1'b0;
        response_side[d] <= 1'b0;
      end
    end else begin
      response_valid[1] <= bank_read | history_read | active_read;
      response_kernel[1] <= bank_read;
      response_half[1] <= upd_w_out_half;
      response_side[1] <= side_load;
      response_valid[2] <= response_valid[1];
      response_kernel[2] <= response_kernel[1];
      response_half[2] <= response_half[1];
      response_side[2] <= response_side[1];
    end
  end

  // OWN RESPONSE
  always_comb begin
    if (response_side[2]) begin
      own_data = side_second;
    end else if (response_kernel[2]) begin
      own_data = kernel_data[response_half[2]];
    end else begin
      own_data = history_data;
    end
  end

  assign own_valid = response_valid[2];

  // MATCHING DELAY
  // Slot p holds its response for 2p cycles, so every slot returns it on the same cycle at the east end.
  for (genvar d = 1; d <= 6; d++) begin : g_delay
    logic        stage_valid;
    logic [63:0] stage_data;
    logic [63:0] held_data;

    if (d == 1) begin : g_first
      assign stage_valid = own_valid;
      assign stage_data = own_data;
    end else begin : g_next
      assign stage_valid = delay_valid[d - 1];
      assign stage_data = delay_data[d - 1];
    end

    ftic_clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (stage_valid),
      .scan_en   (scan_en),
      .gated_clk (delay_clk[d])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_valid[d] <= 1'b0;
      end else begin
        delay_valid[d] <= stage_valid;
      end
    end

    always_ff @(posedge delay_clk[d] or negedge rst_n) begin
      if (!rst_n) begin
        held_data <= '0;
      end else begin
        held_data <= stage_data;
      end
    end

    assign delay_data[d] = held_data;
  end

  always_comb begin
    case (slot)
      2'd0: begin
        insert_valid = own_valid;
        insert_data = own_data;
      end
      2'd1: begin
        insert_valid = delay_valid[2];
        insert_data = delay_data[2];
      end
      2'd2: begin
        insert_valid = delay_valid[4];
        insert_data = delay_data[4];
      end
      default: begin
        insert_valid = delay_valid[6];
        insert_data = delay_data[6];
      end
    endcase
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_e_out_valid <= 1'b0;
      rsp_e_out_data <= '0;
    end else begin
      rsp_e_out_valid <= insert_valid | rsp_w_in_valid;
      rsp_e_out_data <= insert_valid ? insert_data : rsp_w_in_data;
    end
  end

endmodule
