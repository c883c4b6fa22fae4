// Register-port front end in the cfg_clk domain.
module twc_reg_frontend (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        held_we,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        acknowledge_level,  // from the core domain
  input  logic [31:0] core_read_data      // held while acknowledge_level is high
);

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_WAIT_ACK,
    FRONT_WAIT_RELEASE
  } front_state_t;

  front_state_t state;
  logic         acknowledge_sync;
  logic         accept;
  logic         complete;

  // ACKNOWLEDGE CROSSING
  twc_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .in_async (acknowledge_level),
    .out_sync (acknowledge_sync)
  );

  // HANDSHAKE
  // A request is taken only once the acknowledge level of the previous access
  // is seen low, which also covers a reset of this domain alone.
  assign accept   = (state == FRONT_IDLE) && reg_req && !acknowledge_sync;
  assign complete = (state == FRONT_WAIT_ACK) && acknowledge_sync;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      state         <= FRONT_IDLE;
      request_level <= 1'b0;
    end else begin
      case (state)
        FRONT_IDLE: begin
          if (accept) begin
            request_level <= 1'b1;
            state         <= FRONT_WAIT_ACK;
          end
        end
        FRONT_WAIT_ACK: begin
          if (complete) begin
            request_level <= 1'b0;
            state         <= FRONT_WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  // HELD WORDS
  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      held_we    <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // ACKNOWLEDGE AND READ DATA
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= complete;
      reg_rdata <= complete ? core_read_data : '0;
    end
  end

  // ASSERTIONS
  // The state before the first reset is random, so the checks are armed by it.
  logic checks_armed = 1'b0;

  always @(posedge cfg_clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  request_rises_when_idle: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $rose(request_level) |-> !$past(acknowledge_sync));

  request_falls_after_acknowledge: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $fell(request_level) && $past(rst_n) |-> $past(acknowledge_sync));

  held_words_stable: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    request_level && $past(request_level) |-> $stable(held_we) && $stable(held_addr) && $stable(held_wdata));

  acknowledge_one_cycle: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    reg_ack |=> !reg_ack);

  read_data_only_with_acknowledge: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !reg_ack |-> reg_rdata == '0);

endmodule
