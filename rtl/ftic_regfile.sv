// Registers in the clk domain and the engine that performs each host access.
module ftic_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,            // reg_clk level
  input  logic        hold_we,            // held while request is high
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        bypass_enable,
  output logic [3:0]  phase_bypass,
  output logic        lms_enable,
  output logic [7:0]  lms_delay,
  output logic [4:0]  lms_step,
  output logic        index_write,
  output logic [7:0]  index_wdata,
  input  logic [7:0]  active_index,
  input  logic        seq_busy,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [15:0] fail_vector,
  input  logic [15:0] lms_accepted,
  input  logic [15:0] lms_dropped,
  output logic        accepted_clear,
  output logic        dropped_clear,

  output logic        host_req,
  output logic [2:0]  host_op,
  output logic [1:0]  host_slot,
  output logic        host_half,
  output logic [1:0]  host_wmask,
  output logic [7:0]  host_addr,
  output logic [63:0] host_data,
  input  logic        host_grant,
  input  logic        host_rsp_valid,
  input  logic [63:0] rsp_data
);

  localparam logic [31:0] ID = 32'h46544943;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    BUS,
    RESPONSE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        request_last;
  logic        pending;
  logic        start;
  logic        command_we;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic        command_clk;
  logic        bank;
  logic        history;
  logic        active;
  logic        window;
  logic        register_access;
  logic        complete;
  logic [31:0] complete_data;
  logic        refuse;
  logic        refused;            // STATUS[4]
  logic [31:0] register_value;
  logic        read_clk;

  // REQUEST CROSSING
  ftic_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // A new rising level while an abandoned access still runs waits in pending.
  // After a reset the level is taken from cycle 32 on. By then reg_clk has
  // taken any acknowledge that it saw before the reset and lowered the level,
  // so an access is not performed again, and read_data is not reloaded while
  // reg_clk captures it.
  logic [4:0] settle;
  logic       ready;

  assign ready = &settle;
  assign start = pending && (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      request_last <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (!ready) begin
        settle <= settle + 5'd1;
      end
      request_last <= ready && request_seen;
      pending <= ready && request_seen && (pending || !request_last) && !start;
    end
  end

  // COMMAND CAPTURE
  ftic_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_we <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
    end else begin
      command_we <= hold_we;
      command_addr <= hold_addr;
      command_wdata <= hold_wdata;
    end
  end

  // ADDRESS DECODE
  assign bank = command_addr[15:12] == 4'h1;
  assign history = command_addr[15:11] == 5'b00100;
  assign active = command_addr[15:4] == 12'h300;
  assign window = bank || history || active;
  assign register_access = (state == DECODE) && !window;

  always_comb begin
    case (command_addr)
      16'h0000: register_value = ID;
      16'h0001: register_value = {24'd0, phase_bypass, 2'd0, lms_enable, bypass_enable};
      16'h0002: register_value = {24'd0, active_index};
      16'h0003: register_value = {27'd0, refused, bist_fail, bist_done, bist_active, seq_busy};
      16'h0004: register_value = {24'd0, lms_delay};
      16'h0005: register_value = {27'd0, lms_step};
      16'h0006: register_value = {16'd0, lms_accepted};
      16'h0007: register_value = {16'd0, lms_dropped};
      16'h0008: register_value = {16'd0, fail_vector};
      default: register_value = '0;
    endcase
  end

  // BUS COMMAND
  always_comb begin
    if (bank) begin
      host_op = command_we ? 3'd1 : 3'd0;
      host_slot = command_addr[11:10];
      host_addr = command_addr[9:2];
    end else if (history) begin
      host_op = 3'd2;
      host_slot = command_addr[10:9];
      host_addr = command_addr[8:1];
    end else begin
      host_op = command_we ? 3'd4 : 3'd3;
      host_slot = command_addr[3:2];
      host_addr = '0;
    end
  end

  assign host_req = (state == BUS) && !bist_active;
  assign host_half = !history && command_addr[1];
  assign host_wmask = command_we ? {command_addr[0], !command_addr[0]} : 2'b00;
  assign host_data = {command_wdata, command_wdata};

  // ACCESS ENGINE
  // Bank, history and active-kernel accesses are refused while BIST holds the bus.
  assign refuse = ((state == DECODE) && window && bist_active) || ((state == BUS) && bist_active);

  always_comb begin
    complete = 1'b0;
    complete_data = '0;
    case (state)
      DECODE: begin
        if (!window) begin
          complete = 1'b1;
          complete_data = register_value;
        end else if (bist_active || (history && command_we)) begin
          complete = 1'b1;
        end
      end
      BUS: begin
        complete = bist_active || (host_grant && command_we);
      end
      RESPONSE: begin
        complete = host_rsp_valid;
        complete_data = command_addr[0] ? rsp_data[63:32] : rsp_data[31:0];
      end
      default: begin
      end
    endcase
    if (command_we) begin
      complete_data = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= complete ? IDLE : BUS;
        end
        BUS: begin
          if (complete) begin
            state <= IDLE;
          end else if (host_grant) begin
            state <= RESPONSE;
          end
        end
        default: begin
          if (complete) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // An acknowledge goes only to the access of the current request level: not
  // to an abandoned access that completes in the cycle in which the level is
  // first seen, before pending is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen && (acknowledge || (complete && !pending && request_last));
    end
  end

  ftic_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // No reset: reg_clk may capture read_data after an rst_n assertion.
  always_ff @(posedge read_clk) begin
    read_data <= complete_data;
  end

  // REGISTERS
  assign index_write = register_access && command_we && (command_addr == 16'h0002);
  assign index_wdata = command_wdata[7:0];
  assign accepted_clear = register_access && command_we && (command_addr == 16'h0006);
  assign dropped_clear = register_access && command_we && (command_addr == 16'h0007);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_enable <= 1'b0;
      phase_bypass <= '0;
      lms_enable <= 1'b0;
      lms_delay <= 8'd32;
      lms_step <= 5'd16;
      refused <= 1'b0;
    end else begin
      if (register_access && command_we) begin
        case (command_addr)
          16'h0001: begin
            bypass_enable <= command_wdata[0];
            lms_enable <= command_wdata[1];
            phase_bypass <= command_wdata[7:4];
          end
          16'h0003: begin
            if (command_wdata[4]) begin
              refused <= 1'b0;
            end
          end
          16'h0004: lms_delay <= command_wdata[7:0];
          16'h0005: lms_step <= command_wdata[4:0];
          default: begin
          end
        endcase
      end
      if (refuse) begin
        refused <= 1'b1;
      end
    end
  end

endmodule
