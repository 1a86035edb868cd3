// Firing sequencer. It counts fire strobes modulo 4, holds one strobe as pending while
// a firing is open and drops a second one, which also unaligns it until CMD.REALIGN. A
// firing opens the root gates, sends seq_start to all four partitions once the gates
// have been open for two cycles, and closes when every partition has toggled seq_done
// and, in firing 3, the last beat of the frame has left the link. Each partition's gate
// closes as soon as its toggle is seen, and the datapath gate when firing 3 closes.
module mts_top_seq (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            fire,
  input  logic [3:0]      part_done,
  input  logic [3:0]      part_order_err,
  input  logic            frame_sent,
  input  logic            cfg_window,
  input  logic            cfg_writing,
  input  logic            cfg_waiting,
  input  logic [1:0]      shift_next,
  input  logic            cmd_realign,
  input  logic            cmd_clear,
  output logic            start,
  output logic [1:0]      firing,
  output logic            frame_start,
  output logic [3:0]      gate_en,
  output logic            datapath_gate_en,
  output logic            gate_ready,
  output logic [3:0]      flush,
  output logic [1:0]      shift,
  output logic            aligned,
  output logic            firing_open,
  output logic [1:0]      firing_status,
  output logic            pending,
  output logic [7:0]      frames,
  output logic [15:0]     overrun,
  output logic [15:0]     dropped,
  output logic [3:0][7:0] order_errors
);

  // strobe input register
  logic fire_q;

  always_ff @(posedge clk) begin
    if (!rst_n) fire_q <= 1'b0;
    else        fire_q <= fire;
  end

  // state
  logic       aligned_q;
  logic       open_q;
  logic       starting_q;
  logic       pending_q;
  logic [1:0] firing_q;
  logic [1:0] next_q;
  logic [3:0] done_prev_q;
  logic [3:0] done_seen_q;
  logic [3:0] gate_q;
  logic [3:0] gate_delay_q;
  logic [3:0] flush_q;
  logic       datapath_gate_q;
  logic       datapath_gate_delay_q;

  // strobe classification
  logic strobe;
  logic busy;
  logic launch_pending;
  logic launch_strobe;
  logic launch;
  logic hold_strobe;
  logic drop_strobe;

  assign strobe         = fire_q & aligned_q & ~cmd_realign;
  assign busy           = open_q | cfg_waiting;
  assign launch_pending = pending_q & ~busy & ~cmd_realign;
  assign launch_strobe  = strobe & ~pending_q & ~busy;
  assign launch         = launch_pending | launch_strobe;
  assign hold_strobe    = strobe & ((~pending_q & busy) | launch_pending);
  assign drop_strobe    = strobe & pending_q & busy;

  // start and close
  logic       gate_ok;
  logic       start_now;
  logic       close;
  logic [3:0] toggle;

  assign gate_ok    = (&(gate_q & gate_delay_q))
                    & (firing_q != 2'd3 | (datapath_gate_q & datapath_gate_delay_q));
  assign start_now  = starting_q & gate_ok & ~cfg_writing;
  assign toggle     = part_done ^ done_prev_q;
  assign close      = open_q & ~starting_q & (&done_seen_q) & (firing_q != 2'd3 | frame_sent);
  assign gate_ready = &(gate_q & gate_delay_q);

  // next state
  logic       open_next;
  logic       starting_next;
  logic [1:0] firing_next;
  logic [3:0] done_seen_next;

  always_comb begin
    open_next      = open_q;
    starting_next  = starting_q;
    firing_next    = firing_q;
    done_seen_next = done_seen_q;
    if (launch) begin
      open_next      = 1'b1;
      starting_next  = 1'b1;
      firing_next    = next_q;
      done_seen_next = '0;
    end else begin
      if (start_now)               starting_next  = 1'b0;
      if (open_q && !starting_q)   done_seen_next = done_seen_q | toggle;
      if (close)                   open_next      = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q             <= 1'b1;
      pending_q             <= 1'b0;
      next_q                <= 2'd0;
      open_q                <= 1'b0;
      starting_q            <= 1'b0;
      firing_q              <= 2'd0;
      done_prev_q           <= '0;
      done_seen_q           <= '0;
      start                 <= 1'b0;
      frame_start           <= 1'b0;
      shift                 <= 2'd0;
      gate_q                <= '1;
      gate_delay_q          <= '1;
      flush_q               <= '0;
      datapath_gate_q       <= 1'b1;
      datapath_gate_delay_q <= 1'b1;
    end else begin
      if (cmd_realign)      aligned_q <= 1'b1;
      else if (drop_strobe) aligned_q <= 1'b0;

      if (cmd_realign || drop_strobe) pending_q <= 1'b0;
      else if (hold_strobe)           pending_q <= 1'b1;
      else if (launch_pending)        pending_q <= 1'b0;

      if (cmd_realign) next_q <= 2'd0;
      else if (launch) next_q <= next_q + 2'd1;

      open_q      <= open_next;
      starting_q  <= starting_next;
      firing_q    <= firing_next;
      done_prev_q <= part_done;
      done_seen_q <= done_seen_next;
      start       <= start_now;
      frame_start <= start_now & (firing_q == 2'd3);
      if (start_now && firing_q == 2'd0) shift <= shift_next;

      gate_q                <= {4{cfg_window}} | ({4{open_next}} & ~done_seen_next);
      gate_delay_q          <= gate_q;
      // The flush crosses the die to the collectors, which register it again.
      flush_q               <= {4{open_q & ~starting_q & (firing_q == 2'd3)}} & done_seen_q;
      datapath_gate_q       <= open_next & (firing_next == 2'd3);
      datapath_gate_delay_q <= datapath_gate_q;
    end
  end

  assign firing           = firing_q;
  assign gate_en          = gate_q;
  assign datapath_gate_en = datapath_gate_q;
  assign flush            = flush_q;

  // Counters. Each error counter keeps a flag for its largest value, which keeps the
  // all-ones test out of the increment path, and one for an all-ones low byte, so that
  // each byte increments on its own. The order error pulses come from the far
  // partitions and are registered before they are counted.
  logic [3:0]      order_err_q;
  logic [7:0]      frames_q;
  logic [15:0]     overrun_q;
  logic [15:0]     dropped_q;
  logic            overrun_max_q;
  logic            dropped_max_q;
  logic            overrun_carry_q;
  logic            dropped_carry_q;
  logic [3:0][7:0] order_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_q        <= '0;
      overrun_q       <= '0;
      dropped_q       <= '0;
      overrun_max_q   <= 1'b0;
      dropped_max_q   <= 1'b0;
      overrun_carry_q <= 1'b0;
      dropped_carry_q <= 1'b0;
      order_q         <= '0;
      order_err_q     <= '0;
    end else begin
      order_err_q <= part_order_err;
      if (close && firing_q == 2'd3) frames_q <= frames_q + 8'd1;
      if (cmd_clear) begin
        overrun_q       <= '0;
        dropped_q       <= '0;
        overrun_max_q   <= 1'b0;
        dropped_max_q   <= 1'b0;
        overrun_carry_q <= 1'b0;
        dropped_carry_q <= 1'b0;
        order_q         <= '0;
      end else begin
        if (hold_strobe && !cfg_waiting && !overrun_max_q) begin
          overrun_q[7:0]  <= overrun_q[7:0] + 8'd1;
          if (overrun_carry_q) overrun_q[15:8] <= overrun_q[15:8] + 8'd1;
          overrun_carry_q <= overrun_q[7:0] == 8'hFE;
          overrun_max_q   <= overrun_q == 16'hFFFE;
        end
        if (drop_strobe && !dropped_max_q) begin
          dropped_q[7:0]  <= dropped_q[7:0] + 8'd1;
          if (dropped_carry_q) dropped_q[15:8] <= dropped_q[15:8] + 8'd1;
          dropped_carry_q <= dropped_q[7:0] == 8'hFE;
          dropped_max_q   <= dropped_q == 16'hFFFE;
        end
        for (int p = 0; p < 4; p++) begin
          if (order_err_q[p] && !(&order_q[p])) order_q[p] <= order_q[p] + 8'd1;
        end
      end
    end
  end

  // status
  assign aligned       = aligned_q;
  assign firing_open   = open_q;
  assign firing_status = open_q ? firing_q : next_q;
  assign pending       = pending_q;
  assign frames        = frames_q;
  assign overrun       = overrun_q;
  assign dropped       = dropped_q;
  assign order_errors  = order_q;

endmodule
