// Short core resets against the configuration, command and status exchanges of the final
// revision's top, at one core period a run
`timescale 1ns/1ps

module xing_tb;

  localparam int  CHANNELS      = mts_config_pkg::CHANNELS;
  localparam real NOMINAL_NS    = 0.8888;
  localparam real PCLK_NS       = 10.0;
  localparam real APB_DRIVE     = 1.0;
  localparam int  MESSAGES      = 30;
  localparam int  FAILING_CASES = 25;

  localparam logic [11:0] A_CHAN_EN    = 12'h008;
  localparam logic [11:0] A_CMD        = 12'h00C;
  localparam logic [11:0] A_STATUS     = 12'h010;
  localparam logic [11:0] A_ERR_STROBE = 12'h014;
  localparam logic [11:0] A_ERR_ORDER  = 12'h018;
  localparam logic [11:0] A_COEF       = 12'h400;

  localparam logic [31:0] CMD_REALIGN_CLEAR = 32'h0000_0003;
  localparam logic [31:0] CMD_COMMIT        = 32'h0000_0004;

  // STATUS after a core reset, a whole exchange and one strobe: ALIGNED and FIRING_OPEN,
  // firing 0, nothing pending, CONFIG_BUSY clear and no frames
  localparam logic [31:0] STATUS_AFTER = 32'h0000_0003;
  localparam logic [31:0] STATUS_MASK  = 32'h0000_FF3F;
  localparam int S_FIRING_OPEN = 1;
  localparam int S_CONFIG_BUSY = 5;

  // Register words that reach the partitions: the 32 COEF words, CHAN_EN and CTRL
  localparam int WORDS  = 34;
  localparam int W_EN   = 32;
  localparam int W_CTRL = 33;

  function automatic logic [31:0] reset_value(int word);
    return word == W_EN ? 32'hFFFF_FFFF : word == W_CTRL ? 32'h0000_0003 : 32'h0000_0100;
  endfunction

  // entries of a partition's configuration: enables, scale and one coefficient a channel
  localparam int ENTRIES = 2 + CHANNELS;

  // ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         preset_n = 1'b0;
  logic         fire = 1'b0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  wire  [3:0]   smp_ready;
  wire          bf_valid;
  wire          bf_last;
  wire  [255:0] bf_data;
  wire  [19:0]  scan_out;

  troilite_mts dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .preset_n   (preset_n),
    .smp0_valid (1'b0),
    .smp0_ready (smp_ready[0]),
    .smp0_chan  (3'd0),
    .smp0_data  (24'd0),
    .smp1_valid (1'b0),
    .smp1_ready (smp_ready[1]),
    .smp1_chan  (3'd0),
    .smp1_data  (24'd0),
    .smp2_valid (1'b0),
    .smp2_ready (smp_ready[2]),
    .smp2_chan  (3'd0),
    .smp2_data  (24'd0),
    .smp3_valid (1'b0),
    .smp3_ready (smp_ready[3]),
    .smp3_chan  (3'd0),
    .smp3_data  (24'd0),
    .fire       (fire),
    .bf_valid   (bf_valid),
    .bf_ready   (1'b1),
    .bf_last    (bf_last),
    .bf_data    (bf_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .scan_in    (20'h00000),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------------
  // clocks

  // Each edge is placed from the start of the run, so that the period holds on average
  // at a time step of 1 ps.
  real period_ns = NOMINAL_NS;

  initial begin
    real edge_ns;
    edge_ns = 0.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      edge_ns += period_ns / 2.0;
      #(edge_ns - $realtime) clk = ~clk;
    end
  end

  // pclk can have one low phase stretched, which sets its phase to clk for the next case.
  real pclk_stretch_ns = 0.0;

  initial begin
    #(3.217);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
      #(PCLK_NS / 2.0);
      if (pclk_stretch_ns > 0.0) begin
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
    end
  end

  // Bounds. The interface gives 2 us for an exchange after a reset and 1 us for the age of
  // a status copy, both at the nominal core period. A slower clk stretches both.
  real exchange_bound_ns;
  real status_bound_ns;

  // ---------------------------------------------------------------------------------
  // failures

  string case_name = "power-up";
  int    failures = 0;
  int    case_failures = 0;
  int    failing_cases = 0;

  // two messages a case at most
  int messages = 0;

  function automatic void fail(string message);
    failures++;
    case_failures++;
    if (case_failures > 2) return;
    messages++;
    if (messages <= MESSAGES) $display("XING FAIL %0.3f ns [%s] %s", $realtime, case_name, message);
  endfunction

  // ---------------------------------------------------------------------------------
  // registers as the bench has written them, with a journal of changes since rst_n fell

  typedef struct {
    real         time_ns;
    int          word;
    logic [31:0] old_value;
  } change_t;

  logic [31:0] registers [WORDS];
  change_t     journal [$];

  initial for (int word = 0; word < WORDS; word++) registers[word] = reset_value(word);

  function automatic void register_write(int word, logic [31:0] value);
    journal.push_back('{$realtime, word, registers[word]});
    registers[word] = value;
  endfunction

  // ---------------------------------------------------------------------------------
  // Each partition's configuration, followed at its ports. Every port but seq_clk_en is
  // registered inside, so an input counts at a clk edge that the partition's gate
  // passes. Its reset leaves every entry unwritten.

  wire [3:0]       part_rst_n  = {dut.u_part3.rst_n, dut.u_part2.rst_n, dut.u_part1.rst_n, dut.u_part0.rst_n};
  wire [3:0]       part_clk_en = {dut.u_part3.seq_clk_en, dut.u_part2.seq_clk_en, dut.u_part1.seq_clk_en,
                                  dut.u_part0.seq_clk_en};
  wire [3:0]       part_we     = {dut.u_part3.cfg_we, dut.u_part2.cfg_we, dut.u_part1.cfg_we, dut.u_part0.cfg_we};
  wire [3:0]       part_start  = {dut.u_part3.seq_start, dut.u_part2.seq_start, dut.u_part1.seq_start,
                                  dut.u_part0.seq_start};
  wire [3:0][5:0]  part_addr   = {dut.u_part3.cfg_addr, dut.u_part2.cfg_addr, dut.u_part1.cfg_addr,
                                  dut.u_part0.cfg_addr};
  wire [3:0][31:0] part_wdata  = {dut.u_part3.cfg_wdata, dut.u_part2.cfg_wdata, dut.u_part1.cfg_wdata,
                                  dut.u_part0.cfg_wdata};
  wire [3:0][1:0]  part_firing = {dut.u_part3.seq_firing, dut.u_part2.seq_firing, dut.u_part1.seq_firing,
                                  dut.u_part0.seq_firing};

  logic [31:0] entry [4][ENTRIES];
  bit          written [4][ENTRIES];

  // what entry e of partition p must hold for a set of register words
  function automatic logic [31:0] projection(const ref logic [31:0] words [WORDS], input int p, input int e);
    if (e == 0) return 32'(words[W_EN][8 * p +: 8] & 8'((1 << CHANNELS) - 1));
    if (e == 1) return {30'd0, words[W_CTRL][1:0]};
    return words[8 * p + e - 2] & 32'h03FF_03FF;
  endfunction

  function automatic logic [31:0] held(int p, int e);
    if (e == 0) return entry[p][e] & 32'((1 << CHANNELS) - 1);
    if (e == 1) return entry[p][e] & 32'h3;
    return entry[p][e] & 32'h03FF_03FF;
  endfunction

  function automatic int mismatches(const ref logic [31:0] words [WORDS]);
    int count = 0;
    for (int p = 0; p < 4; p++)
      for (int e = 0; e < ENTRIES; e++)
        if (!written[p][e] || held(p, e) !== projection(words, p, e)) count++;
    return count;
  endfunction

  // A word by the set it came from: unity, the bench's set number, or its value
  function automatic string label(logic [31:0] value);
    if ((value & 32'h03FF_03FF) == 32'h0000_0100) return "unity";
    if (value[25]) return $sformatf("set %0d", {value[19:16], value[9:0]});
    return $sformatf("%h", value);
  endfunction

  // runs of equal labels, such as " 0-2 set 7, 3-7 unity"
  function automatic string runs_of(string labels [$]);
    string text = "";
    int    first = 0;
    for (int index = 1; index <= labels.size(); index++)
      if (index == labels.size() || labels[index] != labels[first]) begin
        text = {text, first == 0 ? " " : ", ", index - 1 == first ? $sformatf("%0d", first)
                : $sformatf("%0d-%0d", first, index - 1), " ", labels[first]};
        first = index;
      end
    return text;
  endfunction

  function automatic string partition_coefficients(int p);
    string labels [$];
    for (int c = 0; c < CHANNELS; c++) labels.push_back(written[p][2 + c] ? label(held(p, 2 + c)) : "unwritten");
    return runs_of(labels);
  endfunction

  function automatic string partitions();
    string enables = "", scales = "", text;
    bit    same = 1;
    for (int p = 3; p >= 0; p--) begin
      enables = {enables, written[p][0] ? $sformatf("%h", 8'(held(p, 0))) : "--"};
      scales = {scales, written[p][1] ? $sformatf("%0d", held(p, 1)) : "-"};
      if (partition_coefficients(p) != partition_coefficients(0)) same = 0;
    end
    text = $sformatf("enables %s, scales %s,", enables, scales);
    if (same) return {text, " coefficients", partition_coefficients(0), " in each;"};
    for (int p = 0; p < 4; p++) text = {text, $sformatf(" u_part%0d", p), partition_coefficients(p), ";"};
    return text;
  endfunction

  function automatic string register_words(const ref logic [31:0] words [WORDS]);
    string labels [$];
    for (int word = 0; word < 32; word++) labels.push_back(label(words[word]));
    return $sformatf("CHAN_EN %h, CTRL %h, COEF%s", words[W_EN], words[W_CTRL], runs_of(labels));
  endfunction

  // A set that the partitions take must be the registers as they stood at one instant
  // since rst_n last fell. The journal is walked back from now, one instant at a time.
  function automatic bit whole_set();
    logic [31:0] words [WORDS] = registers;
    int          index = journal.size() - 1;
    if (mismatches(words) == 0) return 1;
    while (index >= 0) begin
      real at = journal[index].time_ns;
      while (index >= 0 && journal[index].time_ns == at) begin
        words[journal[index].word] = journal[index].old_value;
        index--;
      end
      if (mismatches(words) == 0) return 1;
    end
    return 0;
  endfunction

  int firing0_starts = 0;

  always @(posedge clk) begin
    automatic bit started = 0;
    for (int p = 0; p < 4; p++) begin
      if (part_clk_en[p] !== 1'b1) continue;
      if (part_rst_n[p] !== 1'b1) begin
        for (int e = 0; e < ENTRIES; e++) written[p][e] = 0;
        continue;
      end
      if (part_we[p] === 1'b1) begin
        automatic int e = part_addr[p] == 6'h00 ? 0 : part_addr[p] == 6'h01 ? 1
                        : part_addr[p] >= 6'h10 && part_addr[p] < 6'h10 + CHANNELS ? 2 + part_addr[p] - 6'h10
                        : -1;
        if (e >= 0) begin
          entry[p][e] = part_wdata[p];
          written[p][e] = 1;
        end
      end
      if (part_start[p] === 1'b1 && part_firing[p] === 2'd0) started = 1;
    end
    if (started) begin
      firing0_starts++;
      if (!whole_set())
        fail({"a firing-0 start took a set that the registers have not held since rst_n fell: partitions ",
              partitions(), " registers ", register_words(registers)});
    end
  end

  // ---------------------------------------------------------------------------------
  // no unknown on a control output or on a partition's control input, read mid-cycle

  bit x_watch = 0;

  always @(negedge clk) if (x_watch) begin
    if ($isunknown({smp_ready, bf_valid, bf_last}))
      fail($sformatf("unknown on smp_ready %b, bf_valid %b, bf_last %b", smp_ready, bf_valid, bf_last));
    if ($isunknown({part_rst_n, part_clk_en, part_we, part_start}))
      fail($sformatf("unknown at the partitions: rst_n %b, seq_clk_en %b, cfg_we %b, seq_start %b",
                     part_rst_n, part_clk_en, part_we, part_start));
  end

  always @(negedge pclk) if (x_watch && $isunknown({apb_ready, apb_slverr}))
    fail($sformatf("unknown on apb_ready %b, apb_slverr %b", apb_ready, apb_slverr));

  // ---------------------------------------------------------------------------------
  // edges counted from the last edge of rst_n

  int pclk_edges_since_fall = 2;
  int clk_edges_high = 0;

  always @(negedge rst_n) begin
    journal.delete();
    pclk_edges_since_fall = 0;
    clk_edges_high = 0;
  end

  always @(posedge pclk) if (pclk_edges_since_fall < 2) pclk_edges_since_fall++;

  always @(posedge clk) if (rst_n === 1'b1 && clk_edges_high < 8) clk_edges_high++;

  // ---------------------------------------------------------------------------------
  // APB

  real  access_end_ns;
  event setup_phase;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits = 0;
    @(posedge pclk);
    #(APB_DRIVE);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    -> setup_phase;
    @(posedge pclk);
    #(APB_DRIVE);
    apb_enable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_ready === 1'b1) break;
      // two edges after an APB reset, none otherwise
      waits++;
      if (waits > 4) begin
        fail($sformatf("APB access to %h got no apb_ready", addr));
        break;
      end
    end
    access_end_ns = $realtime;
    rdata = apb_rdata;
    if (!write && $isunknown(rdata)) fail($sformatf("APB read of %h returned %h", addr, rdata));
    if (apb_slverr !== 1'b0) fail($sformatf("APB access to %h: slverr %b", addr, apb_slverr));
    if (write && addr >= A_COEF && addr < A_COEF + 12'h080) register_write(int'(addr - A_COEF) / 4, wdata);
    if (write && addr == A_CHAN_EN) register_write(W_EN, wdata);
    #(APB_DRIVE);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_write_word(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused);
  endtask

  // A STATUS read that ends on the second pclk edge after rst_n fell or later and finds
  // CONFIG_BUSY clear must find the registers in every partition.
  int busy_checks = 0;

  task automatic read_status(output logic [31:0] status);
    apb_access(1'b0, A_STATUS, 32'h0, status);
    if (status[S_CONFIG_BUSY] === 1'b0 && pclk_edges_since_fall >= 2) begin
      busy_checks++;
      if (mismatches(registers) != 0)
        fail({"CONFIG_BUSY read 0 while the partitions differ from the registers: partitions ", partitions(),
              " registers ", register_words(registers)});
    end
  endtask

  // ---------------------------------------------------------------------------------
  // strobes and resets

  // The core side ignores fire on the first four clk edges after rst_n rises, so a
  // strobe is sampled on edge 5 or later.
  task automatic strobe();
    forever begin
      @(posedge clk);
      #(period_ns / 8.0);
      if (rst_n === 1'b1 && clk_edges_high >= 4) break;
    end
    fire = 1'b1;
    @(posedge clk);
    #(period_ns / 8.0) fire = 1'b0;
  endtask

  task automatic core_pulse(real width_ns);
    rst_n = 1'b0;
    #(width_ns) rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    preset_n = 1'b0;
    for (int word = 0; word < WORDS; word++) register_write(word, reset_value(word));
    #(PCLK_NS) preset_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------
  // waits on the registers

  task automatic wait_config_taken(string what);
    logic [31:0] status;
    real start_ns = $realtime;
    do begin
      read_status(status);
      if ($realtime - start_ns > exchange_bound_ns) begin
        fail($sformatf("%s: CONFIG_BUSY still 1 after %0.0f ns", what, $realtime - start_ns));
        return;
      end
    end while (status[S_CONFIG_BUSY] !== 1'b0);
  endtask

  task automatic wait_command_done(string what);
    logic [31:0] command;
    real start_ns = $realtime;
    do begin
      apb_access(1'b0, A_CMD, 32'h0, command);
      if ($realtime - start_ns > exchange_bound_ns) begin
        fail($sformatf("%s: CMD still reads %h after %0.0f ns", what, command, $realtime - start_ns));
        return;
      end
    end while (command[1:0] !== 2'b00);
  endtask

  task automatic wait_firing0(int earlier, string what);
    real start_ns = $realtime;
    while (firing0_starts == earlier) begin
      @(posedge pclk);
      if ($realtime - start_ns > exchange_bound_ns) begin
        fail($sformatf("%s: no firing-0 start %0.0f ns after the strobe", what, $realtime - start_ns));
        return;
      end
    end
  endtask

  // STATUS, ERR_STROBE and ERR_ORDER show the core side's state within the status bound.
  task automatic wait_status(string what);
    logic [31:0] status, strobe_errors, order_errors;
    real start_ns = $realtime;
    forever begin
      read_status(status);
      apb_access(1'b0, A_ERR_STROBE, 32'h0, strobe_errors);
      apb_access(1'b0, A_ERR_ORDER, 32'h0, order_errors);
      if ((status & STATUS_MASK) === STATUS_AFTER && strobe_errors === 32'h0 && order_errors === 32'h0) return;
      if ($realtime - start_ns > status_bound_ns) begin
        fail($sformatf("%s: STATUS %h (want %h under %h), ERR_STROBE %h, ERR_ORDER %h after %0.0f ns", what,
                       status, STATUS_AFTER, STATUS_MASK, strobe_errors, order_errors, $realtime - start_ns));
        return;
      end
    end
  endtask

  // a firing open, so that the next strobe is held as pending
  task automatic open_firing();
    logic [31:0] status;
    int earlier = firing0_starts;
    read_status(status);
    if (status[S_FIRING_OPEN] === 1'b1) return;
    strobe();
    wait_firing0(earlier, "opening a firing");
  endtask

  // ---------------------------------------------------------------------------------
  // coefficient sets: a in [9:0] from the set's number and b in [25:16] from the word's,
  // with bit 9 of b set so that no word is ever unity

  int set_number = 1;

  function automatic logic [31:0] coefficient(int set, int word);
    logic [9:0] real_part = 10'(set);
    logic [9:0] imaginary_part = {1'b1, 5'(word), 4'(set >> 10)};
    return {6'd0, imaginary_part, 6'd0, real_part};
  endfunction

  task automatic write_set();
    set_number++;
    for (int word = 0; word < 32; word++) apb_write_word(A_COEF + 12'(4 * word), coefficient(set_number, word));
  endtask

  // ---------------------------------------------------------------------------------
  // Cases. Each starts with a firing open and a new coefficient set, sets the phase of
  // pclk to clk, and then meets an exchange with a pulse on rst_n.

  typedef enum int {COMMIT, COMMIT_CHAN_EN, COMMIT_APB_RESET, COMMAND, COMMAND_AFTER} scenario_t;
  localparam int SCENARIOS = 5;
  string scenario_names [SCENARIOS] = '{"commit", "commit+chan_en", "commit+apb_reset", "command",
                                        "command-after"};

  // Stretch the next low phase of pclk, so that its next rising edge comes phase_ns after
  // a rising edge of clk.
  task automatic set_phase(real phase_ns);
    real clk_edge_ns, next_pclk_ns;
    @(posedge clk);
    clk_edge_ns = $realtime;
    @(negedge pclk);
    next_pclk_ns = $realtime + PCLK_NS / 2.0 - clk_edge_ns;
    pclk_stretch_ns = phase_ns - (next_pclk_ns - period_ns * $floor(next_pclk_ns / period_ns));
    if (pclk_stretch_ns <= 0.0) pclk_stretch_ns += period_ns;
  endtask

  // the pulse, offset_ns after the end of the next APB write
  task automatic pulse_after_write(real offset_ns, real width_ns);
    @(setup_phase);
    #(PCLK_NS + offset_ns);
    core_pulse(width_ns);
  endtask

  task automatic run_case(scenario_t scenario, real width_ns, real offset_ns, int index);
    int  earlier;
    real phase_ns = period_ns * (index * 0.6180339887 - $floor(index * 0.6180339887));

    case_name = $sformatf("case %0d, %s, clk %0.4f ns, pulse %0.1f ns at %0.3f ns, pclk %0.3f ns after clk",
                          index, scenario_names[scenario], period_ns, width_ns, offset_ns, phase_ns);
    case_failures = 0;

    // The strobes hold one pending, or for the commands leave the sequencer unaligned with
    // both error counters at 1.
    open_firing();
    if (scenario != COMMAND_AFTER) strobe();
    if (scenario == COMMAND) strobe();
    write_set();
    set_phase(phase_ns);

    case (scenario)
      COMMIT:
        fork
          pulse_after_write(offset_ns, width_ns);
          apb_write_word(A_CMD, CMD_COMMIT);
        join
      COMMIT_CHAN_EN:
        fork
          pulse_after_write(offset_ns, width_ns);
          begin
            apb_write_word(A_CMD, CMD_COMMIT);
            apb_write_word(A_CHAN_EN, 32'(set_number) * 32'h9E37_79B1);
          end
        join
      COMMIT_APB_RESET:
        fork
          pulse_after_write(offset_ns, width_ns);
          begin
            apb_write_word(A_CMD, CMD_COMMIT);
            repeat (2) @(posedge pclk);
            #(3.0) apb_reset_pulse();
          end
        join
      COMMAND: begin
        fork
          pulse_after_write(offset_ns, width_ns);
          apb_write_word(A_CMD, CMD_REALIGN_CLEAR);
        join
        wait_command_done("commands");
      end
      COMMAND_AFTER: begin
        // Two strobes in the exchange after the reset: the first is held, the second is
        // dropped and leaves the sequencer unaligned. The commands follow offset_ns later.
        @(posedge pclk);
        #(APB_DRIVE) core_pulse(width_ns);
        strobe();
        strobe();
        #(offset_ns) apb_write_word(A_CMD, CMD_REALIGN_CLEAR);
        wait_command_done("commands after the reset");
      end
    endcase

    // one strobe, which the core side holds until the exchange after the reset has ended
    earlier = firing0_starts;
    strobe();
    wait_config_taken("exchange after the reset");
    wait_firing0(earlier, "strobe after the reset");
    wait_status("status after the reset");
    if (case_failures > 0) failing_cases++;
  endtask

  // ---------------------------------------------------------------------------------
  // The sweep. Pulses are placed at a step below both clock periods, from one pclk period
  // before the write that starts an exchange to one after the undisturbed exchanges end,
  // so that one lands near every clk and pclk edge of an exchange.

  real widths_ns [8] = '{0.3, 1.2, 3.0, 6.5, 9.7, 13.0, 27.0, 50.0};
  int  command_delays = 16;
  int  scenario_cases [SCENARIOS];
  int  scenario_failing [SCENARIOS];

  initial begin
    real   span_ns, start_ns, step_ns;
    int    offsets, only, index, runs;
    string trace;

    only = 0;
    index = 0;
    runs = 0;
    // +only=N runs case N alone, and +trace=FILE then writes its waves
    void'($value$plusargs("only=%d", only));
    if (only != 0 && $value$plusargs("trace=%s", trace)) $dumpfile(trace);

    // power-up: preset_n after 3 pclk edges and rst_n after 40 clk edges
    fork
      begin
        repeat (3) @(posedge pclk);
        #(3.0) preset_n = 1'b1;
      end
      begin
        repeat (40) @(posedge clk);
        #(period_ns / 3.0) rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge pclk);
    exchange_bound_ns = 2000.0 * (period_ns > NOMINAL_NS ? period_ns / NOMINAL_NS : 1.0);
    status_bound_ns = exchange_bound_ns / 2.0;
    wait_config_taken("power-up");
    x_watch = 1;

    // the span of an undisturbed commit and CHAN_EN write
    write_set();
    apb_write_word(A_CMD, CMD_COMMIT);
    start_ns = access_end_ns;
    apb_write_word(A_CHAN_EN, 32'hFFFF_FFFF);
    wait_config_taken("first set");
    span_ns = access_end_ns - start_ns;
    step_ns = 0.77 * (period_ns < PCLK_NS ? period_ns : PCLK_NS);
    offsets = int'($ceil((span_ns + 2.0 * PCLK_NS) / step_ns)) + 1;
    $display("INFO clk %0.4f ns: an undisturbed commit and CHAN_EN write end within %0.1f ns, pulses every %0.3f ns",
             period_ns, span_ns, step_ns);

    for (int scenario = 0; scenario < SCENARIOS; scenario++)
      foreach (widths_ns[w])
        for (int k = 0; k < (scenario == COMMAND_AFTER ? command_delays : offsets); k++) begin
          automatic real offset_ns = scenario == COMMAND_AFTER ? k * PCLK_NS / 2.0 : -PCLK_NS + k * step_ns;
          if (failing_cases >= FAILING_CASES) break;
          index++;
          if (only != 0 && index != only) continue;
          if (trace != "") $dumpvars(2, xing_tb);
          run_case(scenario_t'(scenario), widths_ns[w], offset_ns, index);
          if (trace != "") $dumpoff;
          scenario_cases[scenario]++;
          if (case_failures > 0) scenario_failing[scenario]++;
        end

    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      runs += scenario_cases[scenario];
      $display("INFO clk %0.4f ns, %s: %0d cases, %0d failing", period_ns, scenario_names[scenario],
               scenario_cases[scenario], scenario_failing[scenario]);
    end
    if (failing_cases >= FAILING_CASES) $display("INFO stopped after %0d failing cases", failing_cases);
    $display("FIGURE xing_cases %0d", runs);
    $display("FIGURE xing_failing_cases %0d", failing_cases);
    $display("FIGURE xing_failures %0d", failures);
    $display("FIGURE xing_whole_checks %0d", firing0_starts);
    $display("FIGURE xing_busy_checks %0d", busy_checks);
    $display("FIGURE xing_sim_us %0.1f", $realtime / 1000.0);
    $display("XING DONE");
    $finish;
  end

endmodule
