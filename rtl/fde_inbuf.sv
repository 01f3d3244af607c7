module fde_inbuf (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic        smp_sync,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  output logic        x_valid,
  output logic        x_first,
  output logic [11:0] x_i,
  output logic [11:0] x_q,
  output logic [7:0]  x_tag,
  output logic        pkt_start,
  output logic        pkt_bit,
  output logic        overflow_set,
  output logic        late_block_set,
  input  logic        mon_clear,
  output logic [11:0] mon_block
);

  logic gclk;

  fde_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clock(gclk)
  );

  // pin registers, never frozen and without reset so that the sample of the
  // last reset cycle is taken
  logic       pin_valid;
  logic       pin_sync;
  logic [7:0] pin_i;
  logic [7:0] pin_q;

  always_ff @(posedge clk) begin
    pin_valid <= smp_valid;
    pin_sync  <= smp_sync;
    pin_i     <= smp_i;
    pin_q     <= smp_q;
  end

  // write side state
  logic        active;
  logic        packet_bit;
  logic [10:0] seq;
  logic [8:0]  limit_word;
  logic [63:0] pack;
  logic [6:0]  pack_word;
  logic        write_pending;
  logic [8:0]  remain;
  logic [10:0] prod_first;
  logic [4:0]  prod_block;

  // queue of complete blocks waiting to start
  logic [10:0] queue_first [2];
  logic [4:0]  queue_block [2];
  logic        queue_bit   [2];
  logic [1:0]  queue_wr_ptr;
  logic [1:0]  queue_rd_ptr;
  logic        queue_nonempty;
  logic        queue_full;
  logic [10:0] head_first;
  logic [4:0]  head_block;
  logic        head_bit;

  // read side state
  logic        read_busy;
  logic [10:0] read_seq;
  logic [7:0]  read_index;

  assign queue_nonempty = queue_wr_ptr != queue_rd_ptr;
  assign queue_full     = queue_wr_ptr == {~queue_rd_ptr[1], queue_rd_ptr[0]};
  assign head_first     = queue_first[queue_rd_ptr[0]];
  assign head_block     = queue_block[queue_rd_ptr[0]];
  assign head_bit       = queue_bit[queue_rd_ptr[0]];

  // oldest sample still needed
  logic [10:0] next_first;
  logic        read_oldest;
  logic [8:0]  oldest_word;

  always_comb begin
    next_first  = queue_nonempty ? head_first : prod_first;
    read_oldest = read_busy & ((next_first - read_seq) < 11'd1024);
    oldest_word = read_oldest ? read_seq[10:2] : next_first[10:2];
  end

  // a sample may go up to the word 128 words past the oldest one, and the
  // sequence number never passes that limit, so inequality is enough
  always_ff @(posedge clk) begin
    if (rst) begin
      limit_word <= 9'h080;
    end else begin
      limit_word <= {oldest_word[8:7] + 2'd1, oldest_word[6:0]};
    end
  end

  // acceptance
  logic take;
  logic room;
  logic accept;
  logic sync_in;
  logic push;

  assign sync_in = pin_valid & pin_sync;
  assign take    = pin_valid & (active | pin_sync);
  assign room    = seq[10:2] != limit_word;
  assign accept  = take & room;
  assign push    = accept & ~pin_sync & active & (remain == 9'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      packet_bit    <= 1'b1;
      seq           <= '0;
      pack_word     <= '0;
      write_pending <= 1'b0;
      remain        <= '0;
      prod_first    <= '0;
      prod_block    <= '0;
      queue_wr_ptr  <= '0;
      pkt_start     <= 1'b0;
      overflow_set  <= 1'b0;
    end else begin
      pkt_start    <= sync_in;
      overflow_set <= take & ~room;

      // packet and block completion
      if (sync_in) begin
        active     <= 1'b1;
        packet_bit <= ~packet_bit;
        prod_first <= seq;
        prod_block <= '0;
        remain     <= accept ? 9'd255 : 9'd256;
      end else if (accept && active) begin
        if (remain == 9'd1) begin
          prod_first <= prod_first + 11'd192;
          if (prod_block != 5'd31) begin
            prod_block <= prod_block + 5'd1;
          end
          remain <= 9'd192;
        end else begin
          remain <= remain - 9'd1;
        end
      end

      if (push) begin
        queue_wr_ptr <= queue_wr_ptr + 2'd1;
      end

      // sequence numbers and packing
      if (accept) begin
        seq           <= seq + 11'd1;
        pack_word     <= seq[8:2];
        write_pending <= seq[1:0] == 2'd3;
      end else begin
        write_pending <= 1'b0;
      end
    end
  end

  assign pkt_bit = packet_bit;

  // the free entry follows the block being filled, so that a push only
  // moves the pointer
  always_ff @(posedge clk) begin
    if (!queue_full) begin
      queue_first[queue_wr_ptr[0]] <= prod_first;
      queue_block[queue_wr_ptr[0]] <= prod_block;
      queue_bit[queue_wr_ptr[0]]   <= packet_bit;
    end
  end

  // lanes by case, because a computed part-select base becomes a negative
  // shift in the mutant check's netlist, which the simulator gets wrong
  always_ff @(posedge clk) begin
    if (accept) begin
      case (seq[1:0])
        2'd0: pack[15:0]  <= {pin_q, pin_i};
        2'd1: pack[31:16] <= {pin_q, pin_i};
        2'd2: pack[47:32] <= {pin_q, pin_i};
        2'd3: pack[63:48] <= {pin_q, pin_i};
      endcase
    end
  end

  // block start
  logic [11:0] count;
  logic        start_ok;
  logic        start;
  logic        start_d1;
  logic        start_d2;
  logic        waiting;
  logic [1:0]  block_number;

  assign start = queue_nonempty & start_ok;

  always_ff @(posedge gclk) begin
    if (rst) begin
      count        <= 12'hfff;
      start_ok     <= 1'b1;
      start_d1     <= 1'b0;
      start_d2     <= 1'b0;
      waiting      <= 1'b0;
      block_number <= '0;
      queue_rd_ptr <= '0;
    end else begin
      if (start) begin
        count <= 12'd1;
      end else if (count != 12'hfff) begin
        count <= count + 12'd1;
      end

      // the count of the next cycle must be 256 or more and not 607 to 609
      start_ok <= ~start & (count >= 12'd255) & ~((count >= 12'd606) & (count <= 12'd608));

      if (start) begin
        waiting <= 1'b0;
      end else if (count == 12'd256 && queue_nonempty) begin
        waiting <= 1'b1;
      end

      start_d1 <= start;
      start_d2 <= start_d1;

      if (start_d2) begin
        queue_rd_ptr <= queue_rd_ptr + 2'd1;
        block_number <= block_number + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_d2) begin
      x_tag <= {head_bit, head_block, block_number};
    end
  end

  // monitor and late block, counted once per unfrozen start
  logic start_event;
  logic interval_qualifies;

  assign start_event        = start & run;
  assign interval_qualifies = waiting | (count == 12'd256);

  always_ff @(posedge clk) begin
    if (rst) begin
      late_block_set <= 1'b0;
      mon_block      <= '0;
    end else begin
      late_block_set <= start_event & (head_block != 5'd0) & (count >= 12'd607);
      if (mon_clear) begin
        mon_block <= '0;
      end else if (start_event && interval_qualifies && count > mon_block) begin
        mon_block <= count;
      end
    end
  end

  // read pointer, one sample a cycle
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_busy  <= 1'b0;
      read_seq   <= '0;
      read_index <= '0;
    end else if (start_d2) begin
      read_busy  <= 1'b1;
      read_seq   <= head_first;
      read_index <= '0;
    end else if (read_busy) begin
      read_seq   <= read_seq + 11'd1;
      read_index <= read_index + 8'd1;
      if (read_index == 8'd255) begin
        read_busy <= 1'b0;
      end
    end
  end

  // word read, from the packing register when it holds the word
  logic        read_need;
  logic        read_match;
  logic        read_enable;
  logic        read_source;
  logic        word_source;
  logic [63:0] bypass;
  logic [63:0] ram_rd_data;

  assign read_need   = read_busy & ((read_index == 8'd0) | (read_seq[1:0] == 2'd0));
  assign read_match  = read_seq[8:2] == pack_word;
  assign read_enable = read_need & ~read_match & run;
  assign read_source = read_need ? read_match : word_source;

  always_ff @(posedge gclk) begin
    word_source <= read_source;
    if (read_need && read_match) begin
      bypass <= pack;
    end
  end

  fde_ram_rf128x64 u_ram (
    .clk    (clk),
    .gclk   (gclk),
    .scan_en(scan_en),
    .rd_en  (read_enable),
    .rd_addr(read_seq[8:2]),
    .rd_data(ram_rd_data),
    .wr_en  (write_pending),
    .wr_addr(pack_word),
    .wr_data(pack),
    .wr_mask({64{1'b1}})
  );

  // data stages
  logic       macro_valid;
  logic       macro_first;
  logic [1:0] macro_lane;
  logic       macro_source;
  logic       data_valid;
  logic       data_first;
  logic [1:0] data_lane;
  logic       data_source;

  always_ff @(posedge gclk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      macro_valid <= read_busy;
      data_valid  <= macro_valid;
    end
  end

  always_ff @(posedge gclk) begin
    macro_first  <= read_index == 8'd0;
    macro_lane   <= read_seq[1:0];
    macro_source <= read_source;
    data_first   <= macro_first;
    data_lane    <= macro_lane;
    data_source  <= macro_source;
  end

  logic [63:0] data_word;
  logic [15:0] data_sample;

  assign data_word   = data_source ? bypass : ram_rd_data;
  assign data_sample = data_word[16 * data_lane +: 16];

  always_ff @(posedge gclk) begin
    if (rst) begin
      x_valid <= 1'b0;
      x_first <= 1'b0;
    end else begin
      x_valid <= data_valid;
      x_first <= data_valid & data_first;
    end
  end

  always_ff @(posedge gclk) begin
    x_i <= {{2{data_sample[7]}}, data_sample[7:0], 2'b00};
    x_q <= {{2{data_sample[15]}}, data_sample[15:8], 2'b00};
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && queue_full));
      assert (!(write_pending && read_enable && pack_word == read_seq[8:2]));
    end
  end

endmodule
