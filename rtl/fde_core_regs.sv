module fde_core_regs (
  input  logic        clk,
  input  logic        rst,
  // never frozen, so run and scan_en stay unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        run,
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        req,
  output logic        ack,
  input  logic [41:0] cmd,
  output logic [63:0] resp,
  input  logic        pkt_start,
  input  logic        pkt_bit,
  output logic [28:0] cfg0,
  output logic [28:0] cfg1,
  input  logic        overflow_set,
  input  logic        late_block_set,
  input  logic [11:0] mon_block,
  input  logic [11:0] mon_track,
  output logic        mon_clear,
  output logic        ref_req,
  output logic        ref_we,
  output logic [7:0]  ref_addr,
  output logic [31:0] ref_wdata,
  input  logic        ref_done,
  input  logic [31:0] ref_rdata
);

  localparam logic [1:0] CODE_CONFIG = 2'd0;
  localparam logic [1:0] CODE_WRITE  = 2'd1;
  localparam logic [1:0] CODE_READ   = 2'd2;
  localparam logic [1:0] CODE_CLEAR  = 2'd3;

  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_N0   = 8'h08;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    SETTLE,
    RESPOND,
    ACKED
  } state_t;

  logic req_sync;

  fde_sync2 u_req_sync (
    .clk(clk),
    .rst(rst),
    .d  (req),
    .q  (req_sync)
  );

  logic [1:0]  cmd_code;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_data;

  assign cmd_code = cmd[41:40];
  assign cmd_addr = cmd[39:32];
  assign cmd_data = cmd[31:0];

  // the command is read only while the synchronized request is high and
  // the core has not acknowledged, when the ring holds it stable
  state_t state;
  logic   abandoned;
  logic   settle_count;
  logic   take;

  assign take = (state == IDLE) & req_sync;

  // configuration copy
  logic [2:0]  train_log2;
  logic [3:0]  mu_shift;
  logic [5:0]  main_delay;
  logic [15:0] n0;
  logic [2:0]  train_clamped;
  logic [28:0] copy_cfg;

  // no reset: a core reset keeps the copy, which only the ring's refresh
  // loads, so that a packet synced right after the reset runs with the
  // ring's settings and not with ones that depend on the refresh phase
  always_ff @(posedge clk) begin
    if (take && cmd_code == CODE_CONFIG) begin
      if (cmd_addr == ADDR_CTRL) begin
        train_log2 <= cmd_data[2:0];
        mu_shift   <= cmd_data[7:4];
        main_delay <= cmd_data[13:8];
      end
      if (cmd_addr == ADDR_N0) begin
        n0 <= cmd_data[15:0];
      end
    end
  end

  assign train_clamped = train_log2[2] ? 3'd4 : train_log2;
  assign copy_cfg      = {n0, main_delay, mu_shift, train_clamped};

  // configuration sets, one per packet bit
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg0 <= {16'h1000, 6'd0, 4'd4, 3'd2};
      cfg1 <= {16'h1000, 6'd0, 4'd4, 3'd2};
    end else if (pkt_start) begin
      if (pkt_bit) begin
        cfg1 <= copy_cfg;
      end else begin
        cfg0 <= copy_cfg;
      end
    end
  end

  // sticky status, a set wins over a clear in the same cycle
  logic overflow;
  logic late_block;
  logic clear_overflow;
  logic clear_late;

  assign clear_overflow = take & (cmd_code == CODE_CLEAR) & cmd_data[0];
  assign clear_late     = take & (cmd_code == CODE_CLEAR) & cmd_data[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow   <= 1'b0;
      late_block <= 1'b0;
      mon_clear  <= 1'b0;
    end else begin
      overflow   <= overflow_set | (overflow & ~clear_overflow);
      late_block <= late_block_set | (late_block & ~clear_late);
      mon_clear  <= take & (cmd_code == CODE_CLEAR) & cmd_data[2];
    end
  end

  // reference access through the estimator
  always_ff @(posedge clk) begin
    if (take) begin
      ref_we    <= cmd_code == CODE_WRITE;
      ref_addr  <= cmd_addr;
      ref_wdata <= cmd_data;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      ack          <= 1'b0;
      ref_req      <= 1'b0;
      abandoned    <= 1'b0;
      settle_count <= 1'b0;
    end else begin
      // a request that falls while its command runs was dropped by a ring
      // reset and gets no acknowledge
      if (state != IDLE && state != ACKED && !req_sync) begin
        abandoned <= 1'b1;
      end
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (req_sync) begin
            case (cmd_code)
              CODE_WRITE, CODE_READ: begin
                ref_req <= 1'b1;
                state   <= ACCESS;
              end
              CODE_CLEAR: begin
                settle_count <= 1'b0;
                state        <= SETTLE;
              end
              default: begin
                state <= RESPOND;
              end
            endcase
          end
        end
        ACCESS: begin
          if (ref_done) begin
            ref_req <= 1'b0;
            state   <= RESPOND;
          end
        end
        SETTLE: begin
          // the monitors clear two cycles after the command
          settle_count <= 1'b1;
          if (settle_count) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (abandoned || !req_sync) begin
            state <= IDLE;
          end else begin
            ack   <= 1'b1;
            state <= ACKED;
          end
        end
        ACKED: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response, loaded with the acknowledge
  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      resp <= {6'd0, late_block, overflow, mon_track, mon_block, ref_rdata};
    end
  end

endmodule
