// Configuration registers and read-only use counts, on the core clock
module kdu_cfg_regs
  import kdu_pkg::*;
#(
  parameter int PREGS = 256
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Access from the register port
  input  logic                   write_valid,
  input  logic [7:0]             address,
  input  logic [31:0]            write_data,
  output logic [31:0]            read_data,

  // Read-only values
  input  logic [THREADS*7-1:0]   iq_use,
  input  logic [THREADS*9-1:0]   int_use,
  input  logic [THREADS*9-1:0]   fp_use,
  input  logic [THREADS*7-1:0]   row_use,
  input  logic [8:0]             int_free_count,
  input  logic [8:0]             fp_free_count,

  // Settings
  output logic [THREADS-1:0]     thread_enable,
  output logic [THREADS*4-1:0]   lcb_threshold,
  output logic [THREADS*7-1:0]   iq_reserve,
  output logic [THREADS*7-1:0]   iq_cap,
  output logic [THREADS*9-1:0]   int_reserve,
  output logic [THREADS*9-1:0]   int_cap,
  output logic [THREADS*9-1:0]   fp_reserve,
  output logic [THREADS*9-1:0]   fp_cap,
  output logic [THREADS*7-1:0]   row_reserve,
  output logic [THREADS*7-1:0]   row_cap
);

  localparam logic [8:0] TAGS = 9'(PREGS - 128);
  localparam logic [15:0] BLOCK_ID = 16'h4B44;

  // Address groups, bits 7:4 of the address
  localparam int THREAD_CFG = 0;
  localparam int IQ_SHARE = 1;
  localparam int INT_SHARE = 2;
  localparam int FP_SHARE = 3;
  localparam int ROB_SHARE = 4;
  localparam int USE_A = 5;
  localparam int USE_B = 6;
  localparam logic [7:0] FREE = 8'h70;
  localparam logic [7:0] ID = 8'h7F;

  logic [THREADS-1:0] thread_slot;

  always_comb begin
    thread_slot = '0;
    if (address[3:2] == 2'b00) begin
      thread_slot[address[1:0]] = 1'b1;
    end
  end

  for (genvar thread = 0; thread < THREADS; thread++) begin : gen_thread
    logic [4:0] group_write;
    logic [4:0] group_clk;
    logic       enable_q;
    logic [3:0] threshold_q;
    logic [6:0] iq_reserve_q;
    logic [6:0] iq_cap_q;
    logic [8:0] int_reserve_q;
    logic [8:0] int_cap_q;
    logic [8:0] fp_reserve_q;
    logic [8:0] fp_cap_q;
    logic [6:0] row_reserve_q;
    logic [6:0] row_cap_q;

    always_comb begin
      for (int group = 0; group < 5; group++) begin
        group_write[group] = write_valid && thread_slot[thread] && address[7:4] == 4'(group);
      end
    end

    for (genvar group = 0; group < 5; group++) begin : gen_gate
      kdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_write[group] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (group_clk[group])
      );
    end

    always_ff @(posedge group_clk[THREAD_CFG]) begin
      if (!rst_n) begin
        enable_q <= 1'b1;
        threshold_q <= 4'd4;
      end else begin
        enable_q <= write_data[0];
        threshold_q <= write_data[7:4];
      end
    end

    always_ff @(posedge group_clk[IQ_SHARE]) begin
      if (!rst_n) begin
        iq_reserve_q <= 7'd4;
        iq_cap_q <= 7'd64;
      end else begin
        iq_reserve_q <= write_data[6:0];
        iq_cap_q <= write_data[22:16];
      end
    end

    always_ff @(posedge group_clk[INT_SHARE]) begin
      if (!rst_n) begin
        int_reserve_q <= 9'd8;
        int_cap_q <= TAGS;
      end else begin
        int_reserve_q <= write_data[8:0];
        int_cap_q <= write_data[24:16];
      end
    end

    always_ff @(posedge group_clk[FP_SHARE]) begin
      if (!rst_n) begin
        fp_reserve_q <= 9'd8;
        fp_cap_q <= TAGS;
      end else begin
        fp_reserve_q <= write_data[8:0];
        fp_cap_q <= write_data[24:16];
      end
    end

    always_ff @(posedge group_clk[ROB_SHARE]) begin
      if (!rst_n) begin
        row_reserve_q <= 7'd2;
        row_cap_q <= 7'd64;
      end else begin
        row_reserve_q <= write_data[6:0];
        row_cap_q <= write_data[22:16];
      end
    end

    assign thread_enable[thread] = enable_q;
    assign lcb_threshold[thread*4 +: 4] = threshold_q;
    assign iq_reserve[thread*7 +: 7] = iq_reserve_q;
    assign iq_cap[thread*7 +: 7] = iq_cap_q;
    assign int_reserve[thread*9 +: 9] = int_reserve_q;
    assign int_cap[thread*9 +: 9] = int_cap_q;
    assign fp_reserve[thread*9 +: 9] = fp_reserve_q;
    assign fp_cap[thread*9 +: 9] = fp_cap_q;
    assign row_reserve[thread*7 +: 7] = row_reserve_q;
    assign row_cap[thread*7 +: 7] = row_cap_q;
  end

  // Read mux
  always_comb begin
    logic [1:0] thread;
    thread = address[1:0];
    read_data = '0;
    if (address[3:2] == 2'b00) begin
      case (int'(address[7:4]))
        THREAD_CFG: begin
          read_data[0] = thread_enable[thread];
          read_data[7:4] = lcb_threshold[thread*4 +: 4];
        end
        IQ_SHARE: begin
          read_data[6:0] = iq_reserve[thread*7 +: 7];
          read_data[22:16] = iq_cap[thread*7 +: 7];
        end
        INT_SHARE: begin
          read_data[8:0] = int_reserve[thread*9 +: 9];
          read_data[24:16] = int_cap[thread*9 +: 9];
        end
        FP_SHARE: begin
          read_data[8:0] = fp_reserve[thread*9 +: 9];
          read_data[24:16] = fp_cap[thread*9 +: 9];
        end
        ROB_SHARE: begin
          read_data[6:0] = row_reserve[thread*7 +: 7];
          read_data[22:16] = row_cap[thread*7 +: 7];
        end
        USE_A: begin
          read_data[6:0] = iq_use[thread*7 +: 7];
          read_data[22:16] = row_use[thread*7 +: 7];
        end
        USE_B: begin
          read_data[8:0] = int_use[thread*9 +: 9];
          read_data[24:16] = fp_use[thread*9 +: 9];
        end
        default: begin
          read_data = '0;
        end
      endcase
    end
    if (address == FREE) begin
      read_data[8:0] = int_free_count;
      read_data[24:16] = fp_free_count;
    end
    if (address == ID) begin
      read_data[8:0] = 9'(PREGS);
      read_data[31:16] = BLOCK_ID;
    end
  end

endmodule
