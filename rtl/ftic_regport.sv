// Register port front end in the reg_clk domain.
module ftic_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,      // level to the clk side
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,  // level from the clk side
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKED,
    RELEASE
  } state_t;

  state_t state;
  logic   acknowledge_seen;
  logic   accept;
  logic   capture;
  logic   command_clk;
  logic   rdata_clk;

  // Only reg_rst_n resets this domain. An rst_n reaches it through this
  // synchronizer alone, as a falling acknowledge.
  ftic_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign accept = (state == IDLE) && reg_req;
  assign capture = (state == REQUEST) && acknowledge_seen;

  // HELD COMMAND
  // No reset: reg_rst_n must not move a command that the clk side may be
  // capturing. A new command is loaded two reg_clk cycles or more after the
  // request level falls, and the clk side stops capturing within four clk
  // cycles of the fall.
  ftic_clock_gate u_command_gate (
    .clk       (reg_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    hold_we <= reg_we;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // READ DATA
  ftic_clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

  // HANDSHAKE
  // The request level falls when the acknowledge is taken, so that a reset of
  // the clk side after it cannot make the same level look like a new request.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            state <= ACKED;
          end
        end
        ACKED: begin
          if (!reg_req) begin
            state <= RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
