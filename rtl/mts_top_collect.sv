// Result collection and reorder buffer control of one partition. Results pass a
// two-entry queue (the input register and a spare) into the collection register, which
// holds the four transmits of every channel for one range and is written to the reorder
// SRAM as four words at {half, r[2:0], t} once complete. Range r may be written once
// this SRAM has read range r - 16 out, and the SRAM is read into a one-beat slot for
// the link as soon as all four partitions have filled a half. The frame start, the flush
// and the other partitions' counts of written halves come from across the die, so they
// are registered here before any logic uses them.
module mts_top_collect #(
  parameter int CHANNELS = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            frame_start,
  input  logic            flush,
  input  logic [1:0]      shift,
  input  logic            res_valid,
  input  logic [2:0]      res_chan,
  input  logic [7:0]      res_range,
  input  logic [127:0]    res_data,
  output logic            res_hold,
  input  logic [3:0][5:0] partition_halves,
  output logic [5:0]      halves_written,
  output logic            sram_ce,
  output logic            sram_we,
  output logic [5:0]      sram_addr,
  output logic [255:0]    sram_wdata,
  input  logic [255:0]    sram_rdata,
  output logic            slot_valid,
  output logic [255:0]    slot_data,
  input  logic            slot_take
);

  // frame start and flush, registered next to this SRAM
  logic frame_start_q;
  logic flush_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      flush_q       <= 1'b0;
    end else begin
      frame_start_q <= frame_start;
      flush_q       <= flush;
    end
  end

  // input register and spare
  logic         in_valid_q;
  logic [2:0]   in_chan_q;
  logic [7:0]   in_range_q;
  logic [127:0] in_shifted_q;
  logic [7:0]   in_half_q;
  logic [127:0] in_rounded;
  logic [127:0] res_shifted;
  logic [7:0]   res_half;
  logic         spare_valid_q;
  logic [2:0]   spare_chan_q;
  logic [7:0]   spare_range_q;
  logic [127:0] spare_data_q;
  logic         in_clk;
  logic         spare_clk;

  // The shift is constant from the firing-0 start on, so a copy taken at the firing-3
  // start serves the whole read-out. It is kept one-hot, once for each component.
  logic [7:0][3:0] shift_select_q;

  always_ff @(posedge clk) begin
    if (frame_start_q) shift_select_q <= {8{4'b0001 << shift}};
  end

  mts_top_round u_round (
    .select    (shift_select_q),
    .data_in   (res_data),
    .shifted   (res_shifted),
    .half      (res_half),
    .shifted_q (in_shifted_q),
    .half_q    (in_half_q),
    .data_out  (in_rounded)
  );

  mts_icg u_in_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_chan_q    <= res_chan;
    in_range_q   <= res_range;
    in_shifted_q <= res_shifted;
    in_half_q    <= res_half;
  end

  // Queue head, the spare when it holds one. A copy of the spare's valid flag selects the
  // wide data, so that the control loop through the flag carries no large fan-out.
  logic         spare_select_q;
  logic         head_valid;
  logic [2:0]   head_chan;
  logic [7:0]   head_range;
  logic [127:0] head_data;

  assign head_valid = spare_valid_q | in_valid_q;
  assign head_chan  = spare_valid_q ? spare_chan_q  : in_chan_q;
  assign head_range = spare_valid_q ? spare_range_q : in_range_q;
  assign head_data  = spare_select_q ? spare_data_q : in_rounded;

  // collection state
  logic [10:0]         read_count_q;
  logic [8:0]          ahead;
  logic                writable_q;
  logic [CHANNELS-1:0] arrived_q;
  logic [7:0]          range_q;
  logic                frame_done_q;
  logic                write_active_q;
  logic [1:0]          write_word_q;
  logic [3:0]          write_range_q;
  logic                complete;
  logic                write_busy;

  assign complete   = &arrived_q;
  assign write_busy = write_active_q & (write_word_q != 2'd3);

  // Ranges collected ahead of the ranges read out, sixteen at most. The registered
  // verdict is at most a cycle old, and a write burst lasts four.
  assign ahead = {frame_done_q, range_q} - read_count_q[10:2];

  always_ff @(posedge clk) begin
    writable_q <= ahead < 9'd16;
  end

  // A head of the range being collected is stored, one of an older range is dropped,
  // and one of a later range closes the current range first. Only a stream that breaks
  // the range order sends the last two kinds, so their comparisons are registered and
  // act a cycle later, once neither the head nor the range has moved. A read that is
  // due goes one cycle ahead of a write burst, otherwise writes go first.
  logic store;
  logic drop;
  logic pop;
  logic force_write;
  logic write_start;
  logic read_want;
  logic head_late_q;
  logic head_ahead_q;
  logic compared_q;

  always_ff @(posedge clk) begin
    head_late_q  <= head_range < range_q;
    head_ahead_q <= head_range > range_q;
  end

  assign store       = head_valid & ~frame_done_q & ~complete & ~write_busy & (head_range == range_q);
  assign drop        = head_valid & (frame_done_q | (compared_q & head_late_q));
  assign pop         = store | drop;
  assign force_write = (head_valid & ~frame_done_q & compared_q & head_ahead_q) | (flush_q & ~head_valid);
  assign write_start = ~write_active_q & ~frame_done_q & (complete | force_write)
                     & writable_q & ~read_want;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start_q) compared_q <= 1'b0;
    else                         compared_q <= head_valid & ~pop & ~write_start;
  end

  // queue moves
  logic in_taken;
  logic move;
  logic spare_load;

  assign in_taken   = pop & ~spare_valid_q;
  assign move       = in_valid_q & ~in_taken & res_valid;
  assign spare_load = move & (~spare_valid_q | pop);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start_q) begin
      in_valid_q     <= 1'b0;
      spare_valid_q  <= 1'b0;
      spare_select_q <= 1'b0;
    end else begin
      in_valid_q     <= res_valid | (in_valid_q & ~in_taken);
      spare_valid_q  <= spare_load | (spare_valid_q & ~pop);
      spare_select_q <= spare_load | (spare_valid_q & ~pop);
    end
  end

  mts_icg u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_chan_q  <= in_chan_q;
    spare_range_q <= in_range_q;
    spare_data_q  <= in_rounded;
  end

  // Collection register, one gated slot per channel. A slot's gate leaves out the range
  // compare of store to keep it off the enable, so a head of another range may load a
  // slot without storing. Only a stream that breaks the range order sends one, and the
  // arrival bits still follow store.
  logic [CHANNELS-1:0][127:0] collect_q;
  logic [CHANNELS-1:0]        store_select;
  logic                       slot_open;

  assign slot_open = head_valid & ~frame_done_q & ~complete & ~write_busy;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic         slot_clk;
    logic [127:0] data_q;

    assign store_select[c] = store & (head_chan == 3'(c));

    mts_icg u_gate (
      .clk         (clk),
      .enable      (slot_open & (head_chan == 3'(c))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= head_data;
    end

    assign collect_q[c] = data_q;
  end

  // write burst
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start_q) begin
      arrived_q      <= '0;
      range_q        <= '0;
      frame_done_q   <= 1'b0;
      write_active_q <= 1'b0;
      write_word_q   <= 2'd0;
      write_range_q  <= 4'd0;
    end else if (write_start) begin
      arrived_q      <= '0;
      range_q        <= range_q + 8'd1;
      frame_done_q   <= &range_q;
      write_active_q <= 1'b1;
      write_word_q   <= 2'd1;
      write_range_q  <= range_q[3:0];
    end else begin
      arrived_q <= arrived_q | store_select;
      if (write_active_q) begin
        write_word_q <= write_word_q + 2'd1;
        if (write_word_q == 2'd3) write_active_q <= 1'b0;
      end
    end
  end

  logic [3:0][255:0] word;

  always_comb begin
    word = '0;
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        word[t][32 * c +: 32] = collect_q[c][32 * t +: 32];
      end
    end
  end

  logic [8:0] ranges_written_q;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start_q)                     ranges_written_q <= '0;
    else if (write_active_q && write_word_q == 2'd3) ranges_written_q <= ranges_written_q + 9'd1;
  end

  assign halves_written = ranges_written_q[8:3];

  // Hold the partition while the range after this one could not be written yet. That
  // leaves this range and the next one, in the collection register, for the results
  // still in flight.
  assign res_hold = ahead >= 9'd15;

  // A half may be read once every partition has written it. The four counts of written
  // halves are copied here from across the die, and the decision is registered from the
  // copies, two cycles behind the counts. Reads of one SRAM are at least three cycles
  // apart (the read in flight, then the slot until the link takes it), so the registered
  // permission is always up to date when it is used.
  logic [3:0][5:0] filled_q;
  logic [3:0]      half_ready;
  logic            read_inflight_q;
  logic            read_issue;
  logic            readable_q;
  logic            beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start_q) filled_q <= '0;
    else                         filled_q <= partition_halves;
  end

  for (genvar q = 0; q < 4; q++) begin : g_half_ready
    assign half_ready[q] = filled_q[q] > read_count_q[10:5];
  end

  always_ff @(posedge clk) begin
    readable_q <= &half_ready;
  end

  assign read_want  = ~slot_valid & ~read_inflight_q & readable_q;
  assign read_issue = read_want & ~write_active_q;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start_q) begin
      read_count_q    <= '0;
      read_inflight_q <= 1'b0;
      slot_valid      <= 1'b0;
    end else begin
      read_inflight_q <= read_issue;
      slot_valid      <= read_inflight_q | (slot_valid & ~slot_take);
      if (read_issue) read_count_q <= read_count_q + 11'd1;
    end
  end

  mts_icg u_slot_gate (
    .clk         (clk),
    .enable      (read_inflight_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    slot_data <= sram_rdata;
  end

  // SRAM port
  assign sram_we    = write_start | write_active_q;
  assign sram_ce    = sram_we | read_issue;
  assign sram_addr  = sram_we ? {write_active_q ? write_range_q : range_q[3:0], write_word_q} : read_count_q[5:0];
  assign sram_wdata = word[write_word_q];

endmodule
