// Register port. The four-phase handshake with the requester, cfg_ack and cfg_rdata live on
// cfg_clk and are reset by the register-port reset. Behind them a second four-phase link
// carries one access at a time to the core clock, as a request level with held fields and
// an answer level with held read data, each through a synchronizer. The link is reset only
// with the core, so a register-port reset never breaks it: an access already on its way
// finishes on the core and its answer is dropped, and the next one waits for the link.
// core_up asserts at once when rst_n falls, so it resets the link registers and nothing else:
// the handshake registers, which only the register-port reset clears, see a core reset only
// through the link registers, on a cfg_clk edge.
module kdu_cfg_port
  import kdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_up,
  input  logic        scan_en,

  // Register port pins
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Access on the core clock
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  // Cycles between a write and the answer, so that the share pipeline sees the new value
  // before cfg_ack can rise
  localparam logic [2:0] ANSWER_DELAY = 3'd3;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_REQUEST,
    LINK_DROP
  } link_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_WAIT,
    CORE_ANSWER
  } core_state_t;

  logic        request_level;
  logic        answer_level;
  logic        request_seen;
  logic        answer_seen;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [31:0] core_read_data;

  // Input registers
  logic        req_in;
  logic        write_in;
  logic [7:0]  address_in;
  logic [31:0] data_in;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_in <= 1'b0;
      write_in <= 1'b0;
      address_in <= '0;
      data_in <= '0;
    end else begin
      req_in <= cfg_req;
      write_in <= cfg_write;
      address_in <= cfg_addr;
      data_in <= cfg_wdata;
    end
  end

  // The answer synchronizer has no reset, so that it still shows an access in flight on
  // the core after a register-port reset
  kdu_sync u_answer_sync (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .async_in (answer_level),
    .sync_out (answer_seen)
  );

  // Handshake with the requester
  port_state_t port_state;
  link_state_t link_state;
  logic        owned;
  logic        wanted;
  logic        link_start;
  logic        deliver;
  logic        finish;

  assign wanted = (port_state == PORT_IDLE && req_in) || (port_state == PORT_WAIT && !owned);
  assign link_start = link_state == LINK_IDLE && wanted && !answer_seen;
  assign deliver = link_state == LINK_REQUEST && owned && answer_seen;
  assign finish = port_state == PORT_DONE && !req_in;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      port_state <= PORT_IDLE;
      cfg_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (req_in) begin
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (deliver) begin
            cfg_ack <= 1'b1;
            port_state <= PORT_DONE;
          end
        end
        default: begin
          if (finish) begin
            cfg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Link to the core. A core reset drops the request, and the requester's access, which
  // is still waiting, is sent again once the core is up.
  always_ff @(posedge cfg_clk) begin
    if (!core_up) begin
      link_state <= LINK_IDLE;
      request_level <= 1'b0;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (link_start) begin
            request_level <= 1'b1;
            link_state <= LINK_REQUEST;
          end
        end
        LINK_REQUEST: begin
          if (answer_seen) begin
            request_level <= 1'b0;
            link_state <= LINK_DROP;
          end
        end
        default: begin
          if (!answer_seen) begin
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // An answer goes to the requester only if the access is still its own
  always_ff @(posedge cfg_clk) begin
    if (!core_up || !cfg_rst_n) begin
      owned <= 1'b0;
    end else if (link_start) begin
      owned <= 1'b1;
    end else if (deliver) begin
      owned <= 1'b0;
    end
  end

  // Held request, stable while request_level is high
  logic hold_clk;

  kdu_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (link_start || !core_up),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!core_up) begin
      held_write <= 1'b0;
      held_address <= '0;
      held_data <= '0;
    end else begin
      held_write <= write_in;
      held_address <= address_in;
      held_data <= data_in;
    end
  end

  // Read data, taken only once the answer has crossed
  logic read_clk;

  kdu_clock_gate u_read_gate (
    .clk         (cfg_clk),
    .enable      (deliver || finish || !cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
    end else if (deliver) begin
      cfg_rdata <= core_read_data;
    end else begin
      cfg_rdata <= '0;
    end
  end

  // Core side
  core_state_t core_state;
  logic [2:0]  answer_wait;
  logic        capture;
  logic        armed;

  // No reset here either, so that the core sees the request drop while it is in reset
  kdu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  // A core that leaves reset before the register port has seen the reset could still
  // find the old request up. It serves nothing until it has seen the request low after
  // the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign capture = core_state == CORE_IDLE && request_seen && armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      answer_level <= 1'b0;
      answer_wait <= '0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (capture) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          answer_wait <= ANSWER_DELAY;
          core_state <= CORE_WAIT;
        end
        CORE_WAIT: begin
          answer_wait <= answer_wait - 3'd1;
          if (answer_wait == 3'd1) begin
            answer_level <= 1'b1;
            core_state <= CORE_ANSWER;
          end
        end
        default: begin
          if (!request_seen) begin
            answer_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields taken across under the synchronized request
  logic capture_clk;

  kdu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  logic capture_write;

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      capture_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else begin
      capture_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_data;
    end
  end

  assign access_write = core_state == CORE_ACCESS && capture_write;

  // Read data stays still while the answer is up. It has no reset, so a core reset that
  // begins just as the answer is taken on cfg_clk cannot change it underneath.
  logic answer_clk;

  kdu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (core_state == CORE_ACCESS),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    core_read_data <= capture_write ? 32'd0 : access_read_data;
  end

endmodule
