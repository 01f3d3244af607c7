module fde_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  output logic        req,
  output logic [41:0] cmd,
  input  logic        ack,
  // bits 63 to 58 of the response are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] resp
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h04;
  localparam logic [7:0] ADDR_N0        = 8'h08;
  localparam logic [7:0] ADDR_STATUS    = 8'h0c;
  localparam logic [7:0] ADDR_REF_ADDR  = 8'h10;
  localparam logic [7:0] ADDR_REF_WDATA = 8'h14;
  localparam logic [7:0] ADDR_REF_RDATA = 8'h18;
  localparam logic [7:0] ADDR_REF_CTRL  = 8'h1c;
  localparam logic [7:0] ADDR_MON_BLOCK = 8'h20;
  localparam logic [7:0] ADDR_MON_TRACK = 8'h24;

  localparam logic [31:0] BLOCK_ID = 32'h4644_4501;

  localparam logic [1:0] CODE_CONFIG = 2'd0;
  localparam logic [1:0] CODE_WRITE  = 2'd1;
  localparam logic [1:0] CODE_READ   = 2'd2;
  localparam logic [1:0] CODE_CLEAR  = 2'd3;

  // reset pin register and one stage
  logic rst_pin;
  logic rst;

  always_ff @(posedge ring_clk) begin
    rst_pin <= ring_rst_n;
    rst     <= ~rst_pin;
  end

  // registers
  logic [2:0]  train_log2;
  logic [3:0]  mu_shift;
  logic [5:0]  main_delay;
  logic [15:0] n0;
  logic        overflow;
  logic        late_block;
  logic        ref_overrun;
  logic [7:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic [31:0] ref_rdata;
  logic        busy;
  logic [11:0] mon_block;
  logic [11:0] mon_track;

  logic [31:0] ctrl_value;

  assign ctrl_value = {18'd0, main_delay, mu_shift, 1'b0, train_log2};

  // frame position: bytes of the current frame already passed
  logic [2:0]  position;
  logic        for_node;
  logic        read_packet;
  logic [7:0]  address;
  logic [31:0] read_value;
  logic [31:0] write_value;
  logic [31:0] register_value;

  always_comb begin
    case (ring_in)
      ADDR_ID:        register_value = BLOCK_ID;
      ADDR_CTRL:      register_value = ctrl_value;
      ADDR_N0:        register_value = {16'd0, n0};
      ADDR_STATUS:    register_value = {29'd0, ref_overrun, late_block, overflow};
      ADDR_REF_ADDR:  register_value = {24'd0, ref_addr};
      ADDR_REF_WDATA: register_value = ref_wdata;
      ADDR_REF_RDATA: register_value = ref_rdata;
      ADDR_REF_CTRL:  register_value = {23'd0, busy, 8'd0};
      ADDR_MON_BLOCK: register_value = {20'd0, mon_block};
      ADDR_MON_TRACK: register_value = {20'd0, mon_track};
      default:        register_value = '0;
    endcase
  end

  // byte passing with one cycle of delay
  logic [7:0] byte_out;

  always_comb begin
    byte_out = ring_in;
    if (ring_in_frame) begin
      if (position == 3'd0) begin
        if (!ring_in[6]) begin
          if (ring_in[5:0] == 6'd0) begin
            byte_out[6] = 1'b1;
          end else begin
            byte_out[5:0] = ring_in[5:0] - 6'd1;
          end
        end
      end else if (for_node && read_packet) begin
        case (position)
          3'd2:    byte_out = read_value[7:0];
          3'd3:    byte_out = read_value[15:8];
          3'd4:    byte_out = read_value[23:16];
          3'd5:    byte_out = read_value[31:24];
          default: byte_out = ring_in;
        endcase
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ring_out       <= '0;
      ring_out_frame <= 1'b0;
      position       <= '0;
      for_node       <= 1'b0;
      read_packet    <= 1'b0;
    end else begin
      ring_out       <= byte_out;
      ring_out_frame <= ring_in_frame;
      if (!ring_in_frame) begin
        position <= '0;
      end else if (position != 3'd7) begin
        position <= position + 3'd1;
      end
      if (ring_in_frame && position == 3'd0) begin
        for_node    <= ~ring_in[6] & (ring_in[5:0] == 6'd0);
        read_packet <= ring_in[7];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_frame && position == 3'd1) begin
      address    <= ring_in;
      read_value <= register_value;
    end
    if (ring_in_frame) begin
      case (position)
        3'd2:    write_value[7:0]   <= ring_in;
        3'd3:    write_value[15:8]  <= ring_in;
        3'd4:    write_value[23:16] <= ring_in;
        3'd5:    write_value[31:24] <= ring_in;
        default: write_value        <= write_value;
      endcase
    end
  end

  // a write acts after the sixth byte of a frame of exactly six bytes
  logic write_strobe;
  logic write_busy_target;

  assign write_strobe      = ~ring_in_frame & (position == 3'd6) & for_node & ~read_packet;
  assign write_busy_target = (address == ADDR_REF_WDATA) | (address == ADDR_REF_CTRL);

  // handshake with the core
  typedef enum logic [1:0] {
    SETTLE_A,
    SETTLE_B,
    ACK_LOW,
    ACK_WAIT
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        ref_pending;
  logic        ref_write;
  logic [2:0]  clear_pending;
  logic        refresh_n0;
  logic [1:0]  sent_code;
  logic [1:0]  blank;
  logic        issue;
  logic        complete;
  logic [2:0]  clear_new;

  fde_sync2 u_ack_sync (
    .clk(ring_clk),
    .rst(rst),
    .d  (ack),
    .q  (ack_sync)
  );

  // the synchronizer holds two samples taken before the request went up;
  // after a core reset they can show a late acknowledge of the previous
  // request, so they are skipped
  assign issue    = (state == ACK_LOW) & ~ack_sync;
  assign complete = (state == ACK_WAIT) & ack_sync & (blank == 2'd0);

  always_comb begin
    clear_new = '0;
    if (write_strobe) begin
      if (address == ADDR_STATUS) begin
        clear_new[1:0] = write_value[1:0];
      end
      if (address == ADDR_MON_BLOCK || address == ADDR_MON_TRACK) begin
        clear_new[2] = 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      train_log2    <= 3'd2;
      mu_shift      <= 4'd4;
      main_delay    <= 6'd0;
      n0            <= 16'h1000;
      ref_overrun   <= 1'b0;
      ref_addr      <= '0;
      ref_wdata     <= '0;
      ref_rdata     <= '0;
      busy          <= 1'b0;
      ref_pending   <= 1'b0;
      ref_write     <= 1'b0;
      overflow      <= 1'b0;
      late_block    <= 1'b0;
      mon_block     <= '0;
      mon_track     <= '0;
      clear_pending <= '0;
      refresh_n0    <= 1'b0;
      sent_code     <= CODE_CONFIG;
      blank         <= '0;
      req           <= 1'b0;
      state         <= SETTLE_A;
    end else begin
      // completion of a handshake
      if (complete) begin
        overflow   <= resp[56];
        late_block <= resp[57];
        mon_block  <= resp[43:32];
        mon_track  <= resp[55:44];
        if (sent_code == CODE_READ) begin
          ref_rdata <= resp[31:0];
        end
        if (sent_code == CODE_WRITE) begin
          ref_addr <= ref_addr + 8'd1;
        end
        if (sent_code == CODE_READ || sent_code == CODE_WRITE) begin
          busy <= 1'b0;
        end
      end

      // register writes from the ring
      if (write_strobe) begin
        case (address)
          ADDR_CTRL: begin
            train_log2 <= write_value[2:0];
            mu_shift   <= write_value[7:4];
            main_delay <= write_value[13:8];
          end
          ADDR_N0: begin
            n0 <= write_value[15:0];
          end
          ADDR_STATUS: begin
            if (write_value[2]) begin
              ref_overrun <= 1'b0;
            end
          end
          ADDR_REF_ADDR: begin
            ref_addr <= write_value[7:0];
          end
          ADDR_REF_WDATA: begin
            if (!busy) begin
              ref_wdata   <= write_value;
              busy        <= 1'b1;
              ref_pending <= 1'b1;
              ref_write   <= 1'b1;
            end
          end
          ADDR_REF_CTRL: begin
            if (!busy && write_value[0]) begin
              busy        <= 1'b1;
              ref_pending <= 1'b1;
              ref_write   <= 1'b0;
            end
          end
          default: begin
          end
        endcase
        if (write_busy_target && busy) begin
          ref_overrun <= 1'b1;
        end
      end

      // requests: status clear, then reference access, then the refresh
      case (state)
        // after a ring reset the synchronizer shows its own reset value for
        // two cycles, not the acknowledge
        SETTLE_A: begin
          state <= SETTLE_B;
        end
        SETTLE_B: begin
          state <= ACK_LOW;
        end
        ACK_LOW: begin
          if (!ack_sync) begin
            req   <= 1'b1;
            blank <= 2'd2;
            state <= ACK_WAIT;
            if (clear_pending != 3'd0) begin
              sent_code <= CODE_CLEAR;
            end else if (ref_pending) begin
              sent_code <= ref_write ? CODE_WRITE : CODE_READ;
            end else begin
              sent_code  <= CODE_CONFIG;
              refresh_n0 <= ~refresh_n0;
            end
          end
        end
        ACK_WAIT: begin
          if (blank != 2'd0) begin
            blank <= blank - 2'd1;
          end
          if (complete) begin
            req   <= 1'b0;
            state <= ACK_LOW;
          end
        end
        default: begin
          state <= ACK_LOW;
        end
      endcase

      if (issue && clear_pending != 3'd0) begin
        clear_pending <= clear_new;
      end else begin
        clear_pending <= clear_pending | clear_new;
      end
      if (issue && clear_pending == 3'd0 && ref_pending) begin
        ref_pending <= 1'b0;
      end
    end
  end

  // held command, changed only with the rise of req
  always_ff @(posedge ring_clk) begin
    if (issue) begin
      if (clear_pending != 3'd0) begin
        cmd <= {CODE_CLEAR, ADDR_STATUS, 29'd0, clear_pending};
      end else if (ref_pending) begin
        cmd <= {ref_write ? CODE_WRITE : CODE_READ, ref_addr, ref_wdata};
      end else if (refresh_n0) begin
        cmd <= {CODE_CONFIG, ADDR_N0, 16'd0, n0};
      end else begin
        cmd <= {CODE_CONFIG, ADDR_CTRL, ctrl_value};
      end
    end
  end

endmodule
