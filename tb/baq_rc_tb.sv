// Top-level testbench of baq_rc

`timescale 1ns/1ps

module baq_rc_tb;

  // Register map
  localparam [13:0] ID_ADDR = 14'h0000;
  localparam [13:0] SCRATCH_ADDR = 14'h0004;
  localparam [13:0] BRIDGE_ADDR = 14'h0008;
  localparam [13:0] CTRL_ADDR = 14'h0010;
  localparam [13:0] STATUS_ADDR = 14'h0014;
  localparam [13:0] LOADED_ADDR = 14'h0018;
  localparam [13:0] TRIM_ADDR = 14'h001C;
  localparam [13:0] REF_EXP_ADDR = 14'h0020;
  localparam [13:0] IRQ_STATUS_ADDR = 14'h0024;
  localparam [13:0] IRQ_ENABLE_ADDR = 14'h0028;
  localparam [13:0] LINE_COUNT_ADDR = 14'h002C;
  localparam [13:0] DROP_COUNT_ADDR = 14'h0030;
  localparam [13:0] SAT_COUNT_ADDR = 14'h0034;
  localparam [31:0] ID_VALUE = 32'hBA0C0002;

  // Register fields
  localparam [31:0] STOPPED = 32'h1;
  localparam [31:0] NOT_LOADED = 32'h2;
  localparam [31:0] STOP = 32'h4;
  localparam [31:0] BUSY = 32'h8;
  localparam [31:0] HDR_ERR = 32'h1;
  localparam [31:0] LEN_ERR = 32'h2;
  localparam [31:0] LINE_DONE = 32'h4;
  localparam [31:0] SAT = 32'h8;
  localparam [31:0] STOPPED_EVENT = 32'h10;
  localparam [31:0] CORE_READY = 32'h1;
  localparam [31:0] CORE_IN_RESET = 32'h2;

  // Expected AHB responses
  localparam OKAY = 0;
  localparam ERROR = 1;
  localparam EITHER = 2;
  localparam NO_CHECK = 3;

  // Line states
  localparam WAITING = 0;
  localparam SENDING = 1;
  localparam COMPLETE = 2;
  localparam CUT = 3;

  // Packet checks
  localparam GOOD = 0;
  localparam HEADER_ERROR = 1;
  localparam LENGTH_ERROR = 2;

  // DMA pause kinds
  localparam PAUSE_NONE = 0;
  localparam PAUSE_UNTIL_LINES_OUT = 1;
  localparam PAUSE_UNTIL_RESET = 2;

  // Limits
  localparam LINE_PERIOD = 6000;
  localparam LATE_FILL_PERIOD = 6300;
  localparam LATE_FILL_LEAD = 10;
  localparam MAX_WORDS = 8192;
  localparam MAX_SAMPLES = 16384;
  localparam MAX_PACKETS = 16;
  localparam MAX_PRINTED_FAILURES = 40;
  localparam DROP_COUNT_LIMIT = 65535;

  // Clocks and resets
  real core_period_ns;
  real hclk_period_ns = 20.0;
  real hclk_phase_ns = 3.7;
  reg clk_core;
  reg hclk;
  reg rst_n;
  reg hresetn;

  // Packet input
  reg in_valid;
  reg [31:0] in_data;
  reg in_last;
  wire in_ready;

  // Output stream
  wire out_valid;
  reg out_ready;
  wire [31:0] out_data;
  wire [15:0] out_tag;
  wire out_last;

  // AHB-Lite
  reg hsel;
  reg [13:0] haddr;
  reg [1:0] htrans;
  reg hwrite;
  reg [2:0] hsize;
  reg [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;

  // Test ports
  reg scan_en;
  reg test_mode;
  reg [15:0] scan_in;
  wire [15:0] scan_out;

  // Let the slave's own hreadyout drive the bus, as the only slave
  assign hready = hreadyout;

  baq_rc dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_last(out_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  string test_name;
  string case_folder;
  reg [31:0] info [0:3];
  reg [35:0] packet_words [0:MAX_WORDS-1];
  reg [35:0] params [0:MAX_PACKETS-1];
  reg [51:0] expected [0:MAX_SAMPLES-1];
  reg [31:0] sigma_words [0:191];
  reg [31:0] gain_words [0:47];
  reg [31:0] replica_words [0:3071];
  reg [31:0] twiddle_words [0:767];

  // Packets of the case
  int packet_count;
  int packet_start [0:MAX_PACKETS-1];
  int packet_length [0:MAX_PACKETS-1];
  int packet_tag [0:MAX_PACKETS-1];
  int packet_check [0:MAX_PACKETS-1];
  int packet_line [0:MAX_PACKETS-1];
  int words_accepted [0:MAX_PACKETS-1];
  int header_cycle [0:MAX_PACKETS-1];
  int last_word_cycle [0:MAX_PACKETS-1];
  bit packet_sent [0:MAX_PACKETS-1];
  bit packet_may_be_lost [0:MAX_PACKETS-1];

  // Expected lines
  int line_count;
  int line_first [0:MAX_PACKETS-1];
  int line_length [0:MAX_PACKETS-1];
  int line_tag [0:MAX_PACKETS-1];
  int line_packet [0:MAX_PACKETS-1];
  int line_state [0:MAX_PACKETS-1];
  int line_start_cycle [0:MAX_PACKETS-1];
  int line_end_cycle [0:MAX_PACKETS-1];

  // Output monitor
  int cycle;
  int current_line;
  int position;
  int last_started_line;
  int lines_since_reset;
  int saturations_since_reset;
  int samples_taken;
  int mismatches;
  bit held_valid;
  reg [48:0] held_word;
  bit check_latency;
  bit packet_in_burst [0:MAX_PACKETS-1];
  int lines_waiting_at_last_word [0:MAX_PACKETS-1];
  int worst_latency [0:1];
  int worst_latency_line [0:1];

  // Input driver
  int last_header_packet;
  int params_written;
  bit stream_stop;
  bit stream_running;
  int stream_first;
  int stream_last;
  int streams_started;
  int params_streams_done;
  int packet_streams_done;
  int gap_percent;
  int gap_cycles;
  int pause_packet;
  int pause_word;
  int pause_kind;
  bit mid_line_params;
  int current_trim;
  int current_ref_exp;
  int param_writes;
  int mid_line_param_writes;

  // Output ready pattern
  int ready_percent;
  bit ready_hold_low;

  // Short packet ended in an AHB data phase
  bit short_end_armed;
  int short_end_delay;

  // Resets applied in an AHB data phase
  bit reset_armed;
  bit reset_core_domain;
  real reset_delay_ns;

  // Resets seen
  int core_reset_count;
  int ahb_reset_count;
  int core_reset_edges;
  int ahb_reset_edges;
  int drops_since_reset;

  bit reset_at_table_write;

  // AHB master
  semaphore bus;
  int ahb_requested;
  int ahb_served;
  bit ahb_request_write;
  reg [13:0] ahb_request_address;
  reg [31:0] ahb_request_data;
  reg [2:0] ahb_request_size;
  bit ahb_request_now;
  bit ahb_request_pair;
  int ahb_request_response;
  bit ahb_request_compare;
  reg [31:0] ahb_request_wanted;
  string ahb_request_what;
  reg [31:0] ahb_result_data;
  bit ahb_result_error;
  bit ahb_result_write_error;
  bit ahb_result_lost;
  int ahb_result_waits;
  bit ahb_data_phase;
  int ahb_accesses;
  int ahb_wait_states;

  // Runs
  localparam RUN_COUNT = 13;
  string run_names [0:RUN_COUNT-1] = '{"workload", "rates", "backpressure", "single", "fullscale", "trim", "tables",
                                       "reset_core", "reset_ahb", "malformed", "unloaded", "stop", "late_fill"};
  int run_index = -2;

  // Results
  bit run_over;
  bit run_closed;
  int failures;
  int random_state;

  // Saturation counter limit (run fullscale with +sat_limit): one packet of case saturation, sent over and
  // over with a new tag each time
  localparam SAT_COUNT_LIMIT = 65535;
  localparam SAT_PACKET_WORDS = 323;
  bit sat_phase;
  int sat_per_line;
  int sat_line_length;
  int sat_lines_out;
  int sat_position;
  reg [15:0] sat_first_tag;
  reg [31:0] sat_info [0:3];
  reg [35:0] sat_packet [0:SAT_PACKET_WORDS-1];
  reg [35:0] sat_params [0:0];
  reg [51:0] sat_expected [0:1023];
  reg [31:0] sat_sigma [0:63];
  reg [31:0] sat_gain [0:15];
  reg [31:0] sat_replica [0:1023];
  reg [31:0] sat_twiddle [0:255];

  // Report one failed check
  task automatic fail(input string what);
    failures = failures + 1;
    if (failures <= MAX_PRINTED_FAILURES)
      $display("BENCH FAIL %s (t = %0.1f ns, cycle %0d)", what, $realtime, cycle);
  endtask

  // Ask the closing process to end the run, and wait for it
  task automatic stop_run();
    run_over = 1;
    wait (run_closed);
  endtask

  // End the run with its verdict
  task automatic finish_run();
    $display("run %s: %0d clk_core cycles, %0.1f us simulated, %0d lines checked, %0d samples, %0d AHB accesses",
             test_name, cycle, $realtime / 1000.0, count_complete_lines(), samples_taken, ahb_accesses);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in run %s", failures, test_name);
    $finish;
  endtask

  // Draw a pseudo-random number (xorshift, fixed seed)
  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state & 32'h7FFFFFFF;
  endfunction

  function automatic int count_complete_lines();
    int count;
    count = 0;
    for (int l = 0; l < line_count; l++)
      if (line_state[l] == COMPLETE)
        count++;
    return count;
  endfunction

  function automatic string register_name(input [13:0] address);
    case (address)
      ID_ADDR: return "ID";
      SCRATCH_ADDR: return "SCRATCH";
      BRIDGE_ADDR: return "BRIDGE";
      CTRL_ADDR: return "CTRL";
      STATUS_ADDR: return "STATUS";
      LOADED_ADDR: return "LOADED";
      TRIM_ADDR: return "TRIM";
      REF_EXP_ADDR: return "REF_EXP";
      IRQ_STATUS_ADDR: return "IRQ_STATUS";
      IRQ_ENABLE_ADDR: return "IRQ_ENABLE";
      LINE_COUNT_ADDR: return "LINE_COUNT";
      DROP_COUNT_ADDR: return "DROP_COUNT";
      SAT_COUNT_ADDR: return "SAT_COUNT";
      default: return $sformatf("address 0x%04h", address);
    endcase
  endfunction

  // Table layout: 0 sigma, 1 gain, 2 replica, 3 twiddles
  function automatic [13:0] table_base(input int table_index);
    case (table_index)
      0: return 14'h1000;
      1: return 14'h1100;
      2: return 14'h2000;
      default: return 14'h3000;
    endcase
  endfunction

  function automatic int table_size(input int table_index);
    case (table_index)
      0: return 64;
      1: return 16;
      2: return 1024;
      default: return 256;
    endcase
  endfunction

  function automatic string table_name(input int table_index);
    case (table_index)
      0: return "sigma";
      1: return "gain";
      2: return "replica";
      default: return "twiddle";
    endcase
  endfunction

  function automatic string set_name(input int set);
    return set == 0 ? "A" : set == 1 ? "B" : "C";
  endfunction

  function automatic [31:0] table_value(input int set, input int table_index, input int index);
    case (table_index)
      0: return sigma_words[set * 64 + index];
      1: return gain_words[set * 16 + index];
      2: return replica_words[set * 1024 + index];
      default: return twiddle_words[set * 256 + index];
    endcase
  endfunction

  // Read the case files
  task automatic load_case();
    int word;
    int first_word;
    int sample;
    int good;
    int rate;
    reg [31:0] header;

    case_folder = {"tests/cases/", test_name == "late_fill" ? "workload" : test_name, "/"};
    for (int i = 0; i < 4; i++)
      info[i] = 0;
    for (int i = 0; i < 192; i++)
      sigma_words[i] = 0;
    for (int i = 0; i < 768; i++)
      twiddle_words[i] = 0;
    $readmemh({case_folder, "info.hex"}, info);
    if (info[0] == 0 || info[0] > MAX_WORDS || info[1] == 0 || info[1] > MAX_PACKETS || info[2] > MAX_SAMPLES
        || info[3] > info[1]) begin
      fail($sformatf("case files of %s missing or out of range (info %0d %0d %0d %0d)", test_name,
                     info[0], info[1], info[2], info[3]));
      stop_run();
    end
    $readmemh({case_folder, "packets.hex"}, packet_words, 0, info[0] - 1);
    $readmemh({case_folder, "params.hex"}, params, 0, info[1] - 1);
    if (info[2] > 0)
      $readmemh({case_folder, "expected.hex"}, expected, 0, info[2] - 1);
    $readmemh("tests/cases/tables_a/sigma.hex", sigma_words, 0, 63);
    $readmemh("tests/cases/tables_b/sigma.hex", sigma_words, 64, 127);
    $readmemh("tests/cases/tables_c/sigma.hex", sigma_words, 128, 191);
    $readmemh("tests/cases/tables_a/gain.hex", gain_words, 0, 15);
    $readmemh("tests/cases/tables_b/gain.hex", gain_words, 16, 31);
    $readmemh("tests/cases/tables_c/gain.hex", gain_words, 32, 47);
    $readmemh("tests/cases/tables_a/replica.hex", replica_words, 0, 1023);
    $readmemh("tests/cases/tables_b/replica.hex", replica_words, 1024, 2047);
    $readmemh("tests/cases/tables_c/replica.hex", replica_words, 2048, 3071);
    $readmemh("tests/cases/tables_a/twiddle.hex", twiddle_words, 0, 255);
    $readmemh("tests/cases/tables_b/twiddle.hex", twiddle_words, 256, 511);
    $readmemh("tests/cases/tables_c/twiddle.hex", twiddle_words, 512, 767);
    if (twiddle_words[0] != 32'h7FFF0000 || twiddle_words[256] != 32'h7FFF0000 || twiddle_words[512] != 32'h7FFF0000)
      fail("twiddle table files missing (T[0] is not {32767, 0})");
    // Split the words into packets at in_last
    packet_count = 0;
    first_word = 0;
    for (word = 0; word < info[0]; word++) begin
      if (packet_words[word][32] && packet_count < MAX_PACKETS) begin
        packet_start[packet_count] = first_word;
        packet_length[packet_count] = word - first_word + 1;
        packet_count++;
        first_word = word + 1;
      end
    end
    if (packet_count != info[1] || first_word != info[0])
      fail($sformatf("packets.hex holds %0d packets ending at word %0d, info.hex says %0d packets of %0d words",
                     packet_count, first_word, info[1], info[0]));
    // Classify each packet by its header and length
    for (int p = 0; p < packet_count; p++) begin
      header = packet_words[packet_start[p]][31:0];
      rate = header[23:20];
      packet_tag[p] = header[15:0];
      packet_line[p] = -1;
      if (header[31:24] != 8'hBA || rate < 3 || rate > 5)
        packet_check[p] = HEADER_ERROR;
      else if (packet_length[p] != 3 + 64 * rate)
        packet_check[p] = LENGTH_ERROR;
      else
        packet_check[p] = GOOD;
    end

    // Split the expected samples into lines at out_last
    line_count = 0;
    first_word = 0;
    for (sample = 0; sample < info[2]; sample++) begin
      if (expected[sample][47:32] != expected[first_word][47:32])
        fail($sformatf("expected.hex changes tag inside the line that starts at sample %0d", first_word));
      if (expected[sample][48] && line_count < MAX_PACKETS) begin
        line_first[line_count] = first_word;
        line_length[line_count] = sample - first_word + 1;
        line_tag[line_count] = expected[first_word][47:32];
        line_count++;
        first_word = sample + 1;
      end
    end
    if (line_count != info[3] || first_word != info[2])
      fail($sformatf("expected.hex holds %0d lines, info.hex says %0d", line_count, info[3]));
    // Pair the lines with the good packets, in order
    good = 0;
    for (int p = 0; p < packet_count; p++) begin
      if (packet_check[p] == GOOD) begin
        if (good >= line_count || line_tag[good] != packet_tag[p]) begin
          fail($sformatf("packet %0d (tag 0x%04h) has no expected line in order", p, packet_tag[p]));
        end else begin
          packet_line[p] = good;
          line_packet[good] = p;
          if (line_length[good] != 1024 - params[p][15:6])
            fail($sformatf("line of packet %0d has %0d samples, its trim is %0d", p, line_length[good],
                           params[p][15:6]));
        end
        good++;
      end
    end
    if (good != line_count)
      fail($sformatf("%0d good packets for %0d expected lines", good, line_count));
    for (int l = 0; l < line_count; l++)
      line_state[l] = WAITING;
    $display("case %s: %0d words, %0d packets (%0d good), %0d lines, %0d samples", test_name, info[0],
             packet_count, good, line_count, info[2]);
  endtask

  function automatic string packet_kind(input bit burst);
    string kind;

    if (burst)
      kind = "a packet of a burst";
    else
      kind = "a lone packet";
    return kind;
  endfunction

  // Find the expected line of a tag
  function automatic int line_of_tag(input [15:0] tag);
    for (int l = 0; l < line_count; l++)
      if (line_tag[l] == tag)
        return l;
    return -1;
  endfunction

  // Compare one output sample with the model
  task automatic take_sample();
    reg [48:0] seen;
    reg [48:0] wanted;
    int line;
    int packet;
    int latency;

    seen = {out_last, out_tag, out_data};
    samples_taken++;
    if (current_line < 0) begin
      line = line_of_tag(out_tag);
      if (line < 0) begin
        fail($sformatf("sample with tag 0x%04h that no packet of the case has", out_tag));
        return;
      end
      if (line_state[line] != WAITING) begin
        fail($sformatf("line %0d (tag 0x%04h) sent a second time", line, out_tag));
        return;
      end
      if (line <= last_started_line)
        fail($sformatf("line %0d (tag 0x%04h) sent after line %0d: out of order", line, out_tag,
                       last_started_line));
      if (!packet_sent[line_packet[line]])
        fail($sformatf("line %0d sent before its packet was complete", line));
      current_line = line;
      position = 0;
      last_started_line = line;
      line_state[line] = SENDING;
      line_start_cycle[line] = cycle;
    end
    wanted = expected[line_first[current_line] + position][48:0];
    if (seen != wanted) begin
      mismatches++;
      if (mismatches <= 8)
        fail($sformatf("line %0d address %0d: expected last %0d tag 0x%04h data 0x%08h, seen last %0d tag 0x%04h data 0x%08h",
                       current_line, 1024 - line_length[current_line] + position, wanted[48], wanted[47:32],
                       wanted[31:0], seen[48], seen[47:32], seen[31:0]));
      else
        failures++;
    end
    position++;
    if (out_last || position == line_length[current_line]) begin
      if (position != line_length[current_line])
        fail($sformatf("line %0d ended after %0d of %0d samples", current_line, position,
                       line_length[current_line]));
      line_state[current_line] = COMPLETE;
      line_end_cycle[current_line] = cycle;
      lines_since_reset++;
      saturations_since_reset += params[line_packet[current_line]][35:20];
      // A lone packet's line leaves within four line periods of its last word. A packet of a burst waits
      // for the lines ahead of it, so its line instead starts within one line period of the start of the
      // line before it, or within LATE_FILL_PERIOD when a lone packet's fill, started in that period just
      // before the engines finish, holds the rotation.
      packet = line_packet[current_line];
      latency = cycle - last_word_cycle[packet];
      if (check_latency && !packet_in_burst[packet] && latency > 4 * LINE_PERIOD)
        fail($sformatf("line %0d of a lone packet left %0d cycles after its last word, more than %0d",
                       current_line, latency, 4 * LINE_PERIOD));
      if (check_latency && packet_in_burst[packet]) begin
        if (!(current_line > 0 && line_state[current_line - 1] == COMPLETE))
          fail($sformatf("line %0d of a burst has no line before it that came out", current_line));
        else if (line_start_cycle[current_line] - line_start_cycle[current_line - 1]
                 > (lone_fill_in_period(current_line) ? LATE_FILL_PERIOD : LINE_PERIOD))
          fail($sformatf("line %0d of a burst started %0d cycles after the line before it, more than %0d%s",
                         current_line, line_start_cycle[current_line] - line_start_cycle[current_line - 1],
                         lone_fill_in_period(current_line) ? LATE_FILL_PERIOD : LINE_PERIOD,
                         lone_fill_in_period(current_line) ? " with a lone packet's fill in that period" : ""));
      end
      if (check_latency && latency > worst_latency[packet_in_burst[packet]]) begin
        worst_latency[packet_in_burst[packet]] = latency;
        worst_latency_line[packet_in_burst[packet]] = current_line;
      end
      $display("line %0d (tag 0x%04h) complete at cycle %0d, %0d cycles after its last word, %s (%0d earlier lines not started)",
               current_line, line_tag[current_line], cycle, latency, packet_kind(packet_in_burst[packet]),
               lines_waiting_at_last_word[packet]);
      current_line = -1;
    end
  endtask

  // Check the core side at every clk_core edge
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      // rst_n acts asynchronously, so both are low at the first edge of a reset in mid-run; the reset at
      // power-up is judged from its second edge, since no flop starts in a known state
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= (core_reset_count > 0 ? 1 : 2) && in_ready)
        fail("in_ready high in core reset");
      if (core_reset_edges >= (core_reset_count > 0 ? 1 : 2) && out_valid)
        fail("out_valid high in core reset");
      held_valid = 0;
    end else begin
      core_reset_edges = 0;
      if (held_valid && (!out_valid || {out_last, out_tag, out_data} != held_word))
        fail("out_valid fell or the sample changed before out_ready took it");
      if (out_valid && out_ready && sat_phase)
        take_sat_sample();
      else if (out_valid && out_ready)
        take_sample();
      held_valid = out_valid && !out_ready;
      held_word = {out_last, out_tag, out_data};
    end
  end

  // Check the hclk side at every hclk edge
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_reset_edges = ahb_reset_edges + 1;
      if (ahb_reset_edges >= 2 && irq)
        fail("irq high in AHB reset");
    end else begin
      ahb_reset_edges = 0;
    end
  end

  // Drive the output ready
  always @(negedge clk_core) begin
    if (ready_hold_low)
      out_ready = 0;
    else if (ready_percent >= 100)
      out_ready = 1;
    else
      out_ready = (next_random() % 100) < ready_percent;
  end

  // Hand one transfer to the bus master process and wait for its end. Verilator inlines a task at every call,
  // so the transfer and its checks are written once, in the master. A response check (OKAY, ERROR or EITHER)
  // is skipped when a reset comes during the access; a read value is compared when compare is set.
  task automatic bus_request(input bit write, input [13:0] address, input [31:0] write_data, input [2:0] size,
                             input bit now, input int response, input bit compare, input [31:0] wanted,
                             input string what, output reg [31:0] read_data, output bit error, output bit lost,
                             output int waits);
    bus.get(1);
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = write_data;
    ahb_request_size = size;
    ahb_request_now = now;
    ahb_request_pair = 0;
    ahb_request_response = response;
    ahb_request_compare = compare;
    ahb_request_wanted = wanted;
    ahb_request_what = what;
    ahb_requested++;
    wait (ahb_served == ahb_requested);
    read_data = ahb_result_data;
    error = ahb_result_error;
    lost = ahb_result_lost;
    waits = ahb_result_waits;
    bus.put(1);
  endtask

  // One transfer with no check of its response
  task automatic ahb_access(input bit write, input [13:0] address, input [31:0] write_data, input [2:0] size,
                            input bit now, output reg [31:0] read_data, output bit error, output bit lost,
                            output int waits);
    bus_request(write, address, write_data, size, now, NO_CHECK, 0, 0, "", read_data, error, lost, waits);
  endtask

  // Bus master: one transfer, or a write and read back to back, for each request
  initial begin
    ahb_requested = 0;
    ahb_served = 0;
    forever begin
      wait (ahb_served != ahb_requested);
      if (ahb_request_pair)
        ahb_pair();
      else
        ahb_transfer();
      ahb_served = ahb_requested;
    end
  end

  // Carry out the requested transfer, with checks of the response protocol
  task automatic ahb_transfer();
    bit write;
    reg [13:0] address;
    reg [31:0] write_data;
    reg [2:0] size;
    bit now;
    reg [31:0] read_data;
    bit error;
    bit lost;
    int waits;
    bit first_error_cycle;
    int core_resets;
    int ahb_resets;

    core_resets = core_reset_count;
    ahb_resets = ahb_reset_count;
    write = ahb_request_write;
    address = ahb_request_address;
    write_data = ahb_request_data;
    size = ahb_request_size;
    now = ahb_request_now;
    lost = 0;
    error = 0;
    waits = 0;
    read_data = 0;
    first_error_cycle = 0;
    ahb_accesses++;

    // Address phase
    if (!now)
      @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    do
      @(posedge hclk);
    while (hresetn && !hready);
    if (!hresetn)
      lost = 1;

    // Data phase
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    if (write)
      hwdata = write_data;
    ahb_data_phase = !lost;
    while (!lost) begin
      @(posedge hclk);
      if (!hresetn) begin
        lost = 1;
      end else if (hreadyout) begin
        break;
      end else begin
        if (hresp)
          first_error_cycle = 1;
        else if (first_error_cycle)
          fail($sformatf("ERROR response of %s dropped hresp before its second cycle", register_name(address)));
        waits++;
        if (waits > 4000) begin
          fail($sformatf("AHB access to %s did not end in 4000 hclk cycles", register_name(address)));
          lost = 1;
        end
      end
    end
    ahb_data_phase = 0;
    if (!lost) begin
      error = hresp;
      read_data = hrdata;
      if (hresp && !first_error_cycle)
        fail($sformatf("ERROR response of %s lasted one cycle, not two", register_name(address)));
      if (!hresp && first_error_cycle)
        fail($sformatf("first ERROR cycle of %s ended with OKAY", register_name(address)));
    end
    ahb_wait_states += waits;

    // Check the response; accept any answer when a reset came during the access
    if (ahb_request_response != NO_CHECK && core_resets == core_reset_count && ahb_resets == ahb_reset_count) begin
      if (lost)
        fail($sformatf("%s %s: no response", ahb_request_what, register_name(address)));
      else if (ahb_request_response == OKAY && error)
        fail($sformatf("%s %s ended with ERROR, OKAY expected", ahb_request_what, register_name(address)));
      else if (ahb_request_response == ERROR && !error)
        fail($sformatf("%s %s ended OKAY, ERROR expected", ahb_request_what, register_name(address)));
    end
    if (ahb_request_compare && read_data != ahb_request_wanted)
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", ahb_request_what, register_name(address), read_data,
                     ahb_request_wanted));
    ahb_result_data = read_data;
    ahb_result_error = error;
    ahb_result_lost = lost;
    ahb_result_waits = waits;
  endtask

  task automatic reg_write(input [13:0] address, input [31:0] value, input int response = OKAY);
    reg [31:0] unused;
    bit error;
    bit lost;
    int waits;

    bus_request(1, address, value, 3'd2, 0, response, 0, 0, "write", unused, error, lost, waits);
  endtask

  task automatic reg_read(input [13:0] address, output reg [31:0] value, input int response = OKAY);
    bit error;
    bit lost;
    int waits;

    bus_request(0, address, 32'h0, 3'd2, 0, response, 0, 0, "read", value, error, lost, waits);
  endtask

  task automatic check_read(input [13:0] address, input [31:0] wanted, input string what);
    reg [31:0] value;
    bit error;
    bit lost;
    int waits;

    bus_request(0, address, 32'h0, 3'd2, 0, OKAY, 1, wanted, what, value, error, lost, waits);
  endtask

  // Wait until the core registers can be reached
  task automatic wait_core_ready();
    reg [31:0] bridge;

    for (int poll = 0; poll < 1000; poll++) begin
      reg_read(BRIDGE_ADDR, bridge);
      if (bridge[0])
        return;
    end
    fail("BRIDGE.CORE_READY did not rise");
    stop_run();
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input [31:0] mask, input [31:0] wanted, input int timeout_cycles, input string what);
    reg [31:0] status;
    int start;

    start = cycle;
    forever begin
      reg_read(STATUS_ADDR, status);
      if ((status & STOPPED) && !all_lines_out())
        fail("STATUS.STOPPED is 1 while lines are still inside");
      if ((status & mask) == wanted)
        return;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: STATUS 0x%08h after %0d cycles", what, status, cycle - start));
        return;
      end
    end
  endtask

  // Every line of a packet that was taken has left
  function automatic bit all_lines_out();
    if (current_line >= 0)
      return 0;
    for (int p = 0; p < packet_count; p++)
      if (words_accepted[p] > 0 && packet_line[p] >= 0 && !packet_may_be_lost[p]
          && line_state[packet_line[p]] != COMPLETE)
        return 0;
    return 1;
  endfunction

  // Wait until the given number of clk_core cycles has passed
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // Wait until a line is being sent, past its first sample
  task automatic wait_mid_line(input int timeout_cycles, input int min_position = 1);
    int start;

    start = cycle;
    while (!(current_line >= 0 && position >= min_position && position < line_length[current_line] - 1)
           && cycle - start < timeout_cycles)
      @(posedge clk_core);
  endtask

  // Set STOP and wait for STOPPED
  task automatic enter_stopped();
    reg [31:0] status;

    $display("setting CTRL.STOP at cycle %0d", cycle);
    reg_write(CTRL_ADDR, 32'h1);
    wait_status(STOPPED, STOPPED, 200000, "STATUS.STOPPED after CTRL.STOP");
    reg_read(STATUS_ADDR, status);
    if (!(status & STOP))
      fail($sformatf("STATUS.STOP is 0 with CTRL.STOP set (STATUS 0x%08h)", status));
    if (status & BUSY)
      fail($sformatf("STATUS.BUSY is 1 in the stopped state (STATUS 0x%08h)", status));
    check_read(CTRL_ADDR, 32'h1, "CTRL after setting STOP");
  endtask

  // Clear STOP and check that STOPPED falls
  task automatic leave_stopped();
    reg [31:0] status;

    reg_write(CTRL_ADDR, 32'h0);
    reg_read(STATUS_ADDR, status);
    if (status & (STOPPED | STOP))
      fail($sformatf("STATUS.STOPPED or STOP still set after clearing CTRL.STOP (STATUS 0x%08h)", status));
    $display("cleared CTRL.STOP at cycle %0d", cycle);
  endtask

  // Write every word of a table set
  task automatic load_tables(input int set);
    $display("loading table set %s at cycle %0d", set_name(set), cycle);
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < table_size(t); i++)
        reg_write(table_base(t) + 4 * i, table_value(set, t, i));
    $display("table set %s loaded at cycle %0d", set_name(set), cycle);
  endtask

  // Read every word of every table back; one word may hold either of two values
  task automatic check_tables(input int set, input int spare_table = -1, input int spare_index = -1,
                              input [31:0] spare_value = 0);
    reg [31:0] value;
    int wrong;

    wrong = 0;
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < table_size(t); i++) begin
        reg_read(table_base(t) + 4 * i, value);
        if (value != table_value(set, t, i) && !(t == spare_table && i == spare_index && value == spare_value)) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("%s table word %0d reads 0x%08h, expected 0x%08h (set %s)", table_name(t), i, value,
                           table_value(set, t, i), set_name(set)));
        end
      end
    end
    $display("read back every table word (set %s): %0d wrong, cycle %0d", set_name(set), wrong, cycle);
  endtask

  // Table writes and reads that must end with ERROR and change nothing
  task automatic refused_table_accesses(input string when);
    reg [31:0] value;
    int index;

    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 2; k++) begin
        index = k ? table_size(t) - 1 : (next_random() % table_size(t));
        reg_write(table_base(t) + 4 * index, ~table_value(1, t, index), ERROR);
        reg_read(table_base(t) + 4 * index, value, ERROR);
      end
    end
    $display("table accesses %s ended with ERROR, cycle %0d", when, cycle);
  endtask

  // Compare irq with IRQ_STATUS and IRQ_ENABLE while they hold still
  task automatic check_irq(input string when);
    reg [31:0] status_before;
    reg [31:0] status_after;
    reg [31:0] enable;
    bit level;

    reg_read(IRQ_STATUS_ADDR, status_before);
    reg_read(IRQ_ENABLE_ADDR, enable);
    repeat (4)
      @(posedge hclk);
    level = irq;
    reg_read(IRQ_STATUS_ADDR, status_after);
    if (status_before == status_after && level != |(status_after[4:0] & enable[4:0]))
      fail($sformatf("%s: irq is %0d with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", when, level, status_after,
                     enable));
  endtask

  // Bring the block from reset to line processing with one table set
  task automatic prepare(input int set);
    reg [31:0] value;

    wait_core_ready();
    check_read(ID_ADDR, ID_VALUE, "after reset");
    check_read(STATUS_ADDR, NOT_LOADED, "after reset");
    check_read(LOADED_ADDR, 32'h0, "after reset");
    check_read(IRQ_STATUS_ADDR, 32'h0, "after reset");
    enter_stopped();
    check_read(IRQ_STATUS_ADDR, STOPPED_EVENT, "after entering the stopped state");
    load_tables(set);
    check_read(LOADED_ADDR, 32'h0, "after writing the tables");
    reg_write(LOADED_ADDR, 32'hF);
    check_read(LOADED_ADDR, 32'hF, "after marking the tables");
    check_read(STATUS_ADDR, STOPPED | STOP, "after marking the tables");
    reg_write(IRQ_STATUS_ADDR, 32'h1F);
    check_read(IRQ_STATUS_ADDR, 32'h0, "after clearing every IRQ_STATUS bit");
    leave_stopped();
    reg_read(STATUS_ADDR, value);
    if (value != 0)
      fail($sformatf("STATUS is 0x%08h when idle, loaded and not stopped", value));
  endtask

  // Write TRIM and REF_EXP for a packet before its header word
  task automatic apply_params(input int p);
    int trim;
    int ref_exp;
    bit mid_line;

    trim = params[p][15:6];
    ref_exp = params[p][5:0];
    mid_line = current_line >= 0;
    if (trim != current_trim) begin
      reg_write(TRIM_ADDR, trim);
      current_trim = trim;
      param_writes++;
      mid_line_param_writes += mid_line;
    end
    if (ref_exp != current_ref_exp) begin
      reg_write(REF_EXP_ADDR, ref_exp);
      current_ref_exp = ref_exp;
      param_writes++;
      mid_line_param_writes += mid_line;
    end
  endtask

  // Drop in_valid for some cycles
  task automatic idle_input(input int count);
    @(negedge clk_core);
    in_valid = 0;
    repeat (count - 1)
      @(negedge clk_core);
    gap_cycles += count;
  endtask

  // Hold a DMA pause inside a packet
  task automatic dma_pause(input int p, input int reset_mark);
    int start;
    int in_flight;

    @(negedge clk_core);
    in_valid = 0;
    start = cycle;
    if (pause_kind == PAUSE_UNTIL_RESET) begin
      $display("DMA pause in packet %0d at word %0d until the core reset", p, pause_word);
      wait (core_reset_count != reset_mark);
      return;
    end
    in_flight = 0;
    for (int q = 0; q < p; q++)
      if (packet_line[q] >= 0 && line_state[packet_line[q]] != COMPLETE)
        in_flight++;
    $display("DMA pause in packet %0d at word %0d, cycle %0d, %0d earlier lines inside", p, pause_word, cycle,
             in_flight);
    if (in_flight == 0)
      fail("no earlier line was inside at the DMA pause, so the pause tests nothing");
    while (cycle - start < 2000 || (cycle - start < 6 * LINE_PERIOD && !earlier_lines_out(p)))
      @(posedge clk_core);
    if (!earlier_lines_out(p))
      fail($sformatf("lines accepted before packet %0d stayed inside during a DMA pause of %0d cycles", p,
                     cycle - start));
    else
      $display("every earlier line left during the DMA pause, which lasted %0d cycles", cycle - start);
  endtask

  function automatic bit earlier_lines_out(input int p);
    for (int q = 0; q < p; q++)
      if (packet_line[q] >= 0 && line_state[packet_line[q]] != COMPLETE)
        return 0;
    return 1;
  endfunction

  // Count the earlier lines that have not started to leave
  function automatic int earlier_lines_waiting(input int p);
    int count;

    count = 0;
    for (int q = 0; q < p; q++)
      if (line_required(q) && line_state[packet_line[q]] == WAITING)
        count++;
    return count;
  endfunction

  // Find whether the last word of a lone packet was taken in the period that ends with the start of line l,
  // so that its fill may hold the rotation
  function automatic bit lone_fill_in_period(input int l);
    for (int q = 0; q < packet_count; q++)
      if (packet_sent[q] && !packet_in_burst[q] && last_word_cycle[q] > line_start_cycle[l - 1]
          && last_word_cycle[q] <= line_start_cycle[l])
        return 1;
    return 0;
  endfunction

  // Offer one packet word by word; stop at a core reset
  task automatic send_packet(input int p, output bit aborted);
    int reset_mark;
    reg [35:0] word;

    reset_mark = core_reset_count;
    aborted = 0;
    for (int w = 0; w < packet_length[p]; w++) begin
      if (p == pause_packet && w == pause_word && pause_kind != PAUSE_NONE)
        dma_pause(p, reset_mark);
      if (w > 0 && gap_percent > 0 && next_random() % 100 < gap_percent)
        idle_input(1 + next_random() % 6);
      word = packet_words[packet_start[p] + w];
      @(negedge clk_core);
      if (core_reset_count != reset_mark) begin
        aborted = 1;
        in_valid = 0;
        return;
      end
      in_valid = 1;
      in_data = word[31:0];
      in_last = word[32];
      forever begin
        @(posedge clk_core);
        if (core_reset_count != reset_mark) begin
          aborted = 1;
          @(negedge clk_core);
          in_valid = 0;
          return;
        end
        if (in_ready)
          break;
      end
      // A packet is of a burst when three or more earlier lines have not started to leave as its last word
      // is taken (the interface's rule, decided at the ports)
      if (w == packet_length[p] - 1) begin
        lines_waiting_at_last_word[p] = earlier_lines_waiting(p);
        packet_in_burst[p] = lines_waiting_at_last_word[p] >= 3;
      end
      words_accepted[p]++;
      if (w == 0) begin
        header_cycle[p] = cycle;
        last_header_packet = p;
      end
    end
    last_word_cycle[p] = cycle;
    packet_sent[p] = 1;
  endtask

  // Offer packets first to last, each after its TRIM and REF_EXP are written
  task automatic send_stream(input int first, input int last);
    start_stream(first, last);
    end_stream();
  endtask

  // Start the two stream processes on packets first to last. The calling run goes on meanwhile: the bench
  // has no fork inside a run, since Verilator splits a long process into functions and then loses a fork's
  // join state.
  task automatic start_stream(input int first, input int last);
    stream_stop = 0;
    stream_running = 1;
    apply_params(first);
    params_written = first;
    $display("sending packets %0d to %0d from cycle %0d", first, last, cycle);
    stream_first = first;
    stream_last = last;
    streams_started++;
  endtask

  // Wait until both stream processes have finished
  task automatic end_stream();
    wait (params_streams_done == streams_started && packet_streams_done == streams_started);
    stream_running = 0;
    $display("packets %0d to %0d sent by cycle %0d", stream_first, stream_last, cycle);
  endtask

  // Write TRIM and REF_EXP for each later packet once the header of the one before it is in
  initial begin
    params_streams_done = 0;
    forever begin
      wait (params_streams_done != streams_started);
      for (int p = stream_first + 1; p <= stream_last; p++) begin
        wait (last_header_packet >= p - 1 || stream_stop);
        if (stream_stop)
          break;
        if (mid_line_params)
          wait_mid_line(LINE_PERIOD, 16);
        apply_params(p);
        params_written = p;
      end
      params_streams_done = streams_started;
    end
  end

  // Offer each packet once its parameters are written; stop at a core reset
  initial begin
    packet_streams_done = 0;
    forever begin
      wait (packet_streams_done != streams_started);
      for (int p = stream_first; p <= stream_last; p++) begin
        bit aborted;
        if (params_written < p) begin
          @(negedge clk_core);
          in_valid = 0;
          wait (params_written >= p);
        end
        send_packet(p, aborted);
        if (aborted) begin
          $display("packet %0d cut by the core reset after %0d words", p, words_accepted[p]);
          stream_stop = 1;
          break;
        end
      end
      @(negedge clk_core);
      in_valid = 0;
      packet_streams_done = streams_started;
    end
  end

  // Assert rst_n and note which lines may be lost
  task automatic assert_core_reset();
    rst_n = 0;
    core_reset_count++;
    stream_stop = 1;
    if (current_line >= 0) begin
      line_state[current_line] = CUT;
      current_line = -1;
    end
    for (int p = 0; p < packet_count; p++)
      if (words_accepted[p] > 0 && (packet_line[p] < 0 || line_state[packet_line[p]] != COMPLETE))
        packet_may_be_lost[p] = 1;
    lines_since_reset = 0;
    saturations_since_reset = 0;
    drops_since_reset = 0;
    current_trim = 0;
    current_ref_exp = 0;
    $display("rst_n asserted at cycle %0d", cycle);
  endtask

  task automatic assert_ahb_reset();
    hresetn = 0;
    ahb_reset_count++;
    $display("hresetn asserted at %0.1f ns", $realtime);
  endtask

  // Wait for the required lines, then check the idle block and its counters
  task automatic finish_traffic(input int timeout_cycles);
    int start;
    int missing;
    reg [31:0] value;

    start = cycle;
    while (!required_lines_out() && cycle - start < timeout_cycles)
      @(posedge clk_core);
    missing = 0;
    for (int p = 0; p < packet_count; p++)
      if (line_required(p) && line_state[packet_line[p]] != COMPLETE) begin
        missing++;
        fail($sformatf("line of packet %0d (tag 0x%04h) did not come out completely", p, packet_tag[p]));
      end
    for (int l = 0; l < line_count; l++)
      if (line_state[l] == SENDING)
        fail($sformatf("line %0d stopped after %0d samples", l, position));
    wait_status(BUSY, 0, 4 * LINE_PERIOD, "STATUS.BUSY after the last line");
    check_read(LINE_COUNT_ADDR, lines_since_reset & 32'hFFFF, "lines sent");
    check_read(DROP_COUNT_ADDR, drops_since_reset < DROP_COUNT_LIMIT ? drops_since_reset : DROP_COUNT_LIMIT,
               "packets dropped");
    check_read(SAT_COUNT_ADDR, saturations_since_reset, "saturated butterflies");
    reg_read(IRQ_STATUS_ADDR, value);
    if ((saturations_since_reset > 0) != ((value & SAT) != 0))
      fail($sformatf("IRQ_STATUS.SAT is %0d after %0d saturated butterflies", (value & SAT) != 0,
                     saturations_since_reset));
    if (lines_since_reset > 0 && !(value & LINE_DONE))
      fail("IRQ_STATUS.LINE_DONE not set after lines were sent");
    check_irq("after the traffic");
    @(posedge clk_core);
    if (!in_ready)
      fail("in_ready low between packets with the tables loaded and STOP clear");
  endtask

  function automatic bit line_required(input int p);
    return packet_sent[p] && packet_line[p] >= 0 && !packet_may_be_lost[p];
  endfunction

  function automatic bit required_lines_out();
    if (current_line >= 0)
      return 0;
    for (int p = 0; p < packet_count; p++)
      if (line_required(p) && line_state[packet_line[p]] != COMPLETE)
        return 0;
    return 1;
  endfunction

  // Check that every packet of the case uses table set A
  task automatic require_set_a();
    for (int p = 0; p < packet_count; p++)
      if (params[p][17:16] != 0)
        fail($sformatf("packet %0d of case %s asks for table set %s", p, test_name, set_name(params[p][17:16])));
  endtask

  // Run workload: the sustained stream that gives the line period
  task automatic run_workload();
    int longest;
    int interval;
    reg [31:0] status;

    require_set_a();
    prepare(0);
    reg_write(IRQ_ENABLE_ADDR, 32'h1F);
    start_stream(0, packet_count - 1);
    wait_mid_line(10 * LINE_PERIOD);
    reg_read(STATUS_ADDR, status);
    if (!(status & BUSY))
      fail($sformatf("STATUS.BUSY is 0 while a line is sent (STATUS 0x%08h)", status));
    end_stream();
    finish_traffic(12 * LINE_PERIOD);
    reg_write(IRQ_STATUS_ADDR, LINE_DONE);
    check_read(IRQ_STATUS_ADDR, 32'h0, "after clearing LINE_DONE");
    check_irq("after clearing LINE_DONE");
    if (gap_cycles > 0)
      $display("note: the stream had %0d idle cycles while TRIM and REF_EXP were written", gap_cycles);
    // Longest interval between line starts, leaving out the first three lines
    longest = 0;
    for (int l = 3; l + 1 < line_count; l++) begin
      if (line_state[l] == COMPLETE && line_state[l + 1] == COMPLETE) begin
        interval = line_start_cycle[l + 1] - line_start_cycle[l];
        if (interval > longest)
          longest = interval;
      end
    end
    $display("FIGURE line_cycles %0d", longest);
    $display("FIGURE cycles %0d", line_end_cycle[line_count - 1] - header_cycle[0]);
    if (longest == 0 || longest > LINE_PERIOD)
      fail($sformatf("line period %0d cycles, at most %0d allowed", longest, LINE_PERIOD));
  endtask

  // Run rates: every BAQ rate, with gaps in the input
  task automatic run_rates();
    require_set_a();
    prepare(0);
    gap_percent = 5;
    send_stream(0, packet_count - 1);
    finish_traffic(12 * LINE_PERIOD);
  endtask

  // Wait until in_ready has been low for a number of offered cycles
  task automatic wait_in_ready_low(input int count, input int timeout_cycles);
    int start;
    int low;

    start = cycle;
    low = 0;
    while (low < count && cycle - start < timeout_cycles) begin
      @(posedge clk_core);
      if (in_valid && !in_ready)
        low++;
      else
        low = 0;
    end
    if (low < count)
      fail($sformatf("in_ready did not fall during an output stall of %0d cycles", cycle - start));
    else
      $display("in_ready low with in_valid high for %0d cycles at cycle %0d", low, cycle);
  endtask

  // Run backpressure: long and random output stalls
  task automatic run_backpressure();
    int stall_start;

    require_set_a();
    prepare(0);
    ready_hold_low = 1;
    stall_start = cycle;
    start_stream(0, packet_count - 1);
    // The ingress buffer also fills in free flow, so the stall shows at the input only when in_ready stays low
    // for longer than a line period, in which the fill would otherwise have taken a packet
    while (!out_valid && cycle - stall_start < 5 * LINE_PERIOD)
      @(posedge clk_core);
    if (!out_valid)
      fail("no sample reached the output during a long stall");
    wait_in_ready_low(2 * LINE_PERIOD, 4 * LINE_PERIOD);
    if (!out_valid)
      fail("no sample waits at the output during a long stall");
    $display("first stall held %0d cycles", cycle - stall_start);
    ready_hold_low = 0;
    ready_percent = 50;
    wait_cycles(3000);
    wait_mid_line(4 * LINE_PERIOD, 100);
    stall_start = cycle;
    ready_hold_low = 1;
    wait_cycles(5000);
    $display("second stall, in mid-line, held %0d cycles", cycle - stall_start);
    ready_hold_low = 0;
    ready_percent = 30;
    end_stream();
    $display("every packet taken by cycle %0d, so in_ready recovered", cycle);
    finish_traffic(20 * LINE_PERIOD);
  endtask

  // Run single: one packet alone, then three back to back, then rate-3 packets A and B back to back and C
  // while B's line waits in the fill slot and A's is in the forward engine
  task automatic run_single();
    int start;
    int gap;
    int kind_index;
    reg [31:0] status;

    require_set_a();
    if (packet_count != 7)
      fail($sformatf("case single has %0d packets, not 7", packet_count));
    for (int p = 4; p < packet_count; p++)
      if (packet_length[p] != 195 || params[p][15:6] != 0)
        fail($sformatf("packet %0d of case single is not a rate-3 packet at TRIM 0", p));
    prepare(0);
    check_latency = 1;
    send_stream(0, 0);
    start = cycle;
    while (line_state[packet_line[0]] != COMPLETE && cycle - start < 3 * LINE_PERIOD + 1000)
      @(posedge clk_core);
    if (line_state[packet_line[0]] != COMPLETE)
      fail("the single line did not come out without a later packet");
    wait_cycles(2000);
    reg_read(STATUS_ADDR, status);
    if (status & BUSY)
      fail($sformatf("STATUS.BUSY is 1 after the single line left (STATUS 0x%08h)", status));
    send_stream(1, 3);
    finish_traffic(4 * LINE_PERIOD);

    // B's fill ends about 1,900 cycles after its last word and A's forward transform about 6,070 after, so
    // C, with its last word 2,000 cycles after B's, waits in the ingress buffer until A's forward transform ends
    send_stream(4, 5);
    while (cycle < last_word_cycle[5] + 2000 - packet_length[6])
      @(posedge clk_core);
    send_stream(6, 6);
    gap = last_word_cycle[6] - last_word_cycle[5];
    $display("last word of packet C %0d cycles after that of packet B", gap);
    if (gap < 1900 || gap > 5000)
      fail($sformatf("last word of packet C came %0d cycles after that of B, not 1,900 to 5,000", gap));
    if (packet_in_burst[6])
      fail("packet C came as a packet of a burst, so it tests no lone packet");
    finish_traffic(5 * LINE_PERIOD);
    for (int kind = 0; kind < 2; kind++)
      if (worst_latency[kind] >= 0)
        $display("worst latency of %s: %0d cycles, line %0d (tag 0x%04h)", packet_kind(kind), worst_latency[kind],
                 worst_latency_line[kind], line_tag[worst_latency_line[kind]]);
    kind_index = worst_latency[1] > worst_latency[0];
    $display("worst latency of the run: %0d cycles, line %0d, %s, against %0d", worst_latency[kind_index],
             worst_latency_line[kind_index], packet_kind(kind_index), 4 * LINE_PERIOD);
  endtask

  // Run late_fill (not in the sign-off list): nine packets of case workload back to back, then packet 9
  // alone, with its last word taken LATE_FILL_LEAD cycles before the engines finish the period in which line 6
  // is sent. Its fill then holds the rotation, and line 7, of the burst, starts up to one fill later than one
  // line period after line 6. The output-latency check holds it to LATE_FILL_PERIOD; the run fails when the
  // fill did not hold the rotation, since it then tests nothing.
  task automatic run_late_fill();
    int period;
    int target;
    int longest;
    int longest_line;
    int gap;
    int packet;

    require_set_a();
    if (packet_count < 10)
      fail($sformatf("case workload has %0d packets, not 10 or more", packet_count));
    prepare(0);
    check_latency = 1;
    send_stream(0, 8);

    // Time packet 9 from the line starts of packets 5 and 6
    wait (line_state[packet_line[6]] != WAITING);
    period = line_start_cycle[packet_line[6]] - line_start_cycle[packet_line[5]];
    target = line_start_cycle[packet_line[6]] + period - LATE_FILL_LEAD;
    apply_params(9);
    while (cycle < target - packet_length[9])
      @(posedge clk_core);
    send_stream(9, 9);
    $display("last word of packet 9 at cycle %0d, %0d cycles before the end of the period that began with line 6",
             last_word_cycle[9], line_start_cycle[packet_line[6]] + period - last_word_cycle[9]);
    if (packet_in_burst[9])
      fail("packet 9 came as a packet of a burst, so it is no lone packet");
    finish_traffic(6 * LINE_PERIOD);

    // Longest interval from a line start to the start of a line of a burst
    longest = 0;
    longest_line = -1;
    for (int l = 1; l <= packet_line[9]; l++) begin
      gap = line_start_cycle[l] - line_start_cycle[l - 1];
      if (line_state[l] == COMPLETE && line_state[l - 1] == COMPLETE && packet_in_burst[line_packet[l]]
          && gap > longest) begin
        longest = gap;
        longest_line = l;
      end
    end
    if (longest_line < 0) begin
      fail("no line of a burst came out after the line before it");
    end else begin
      packet = line_packet[longest_line];
      $display("longest start interval of a line of a burst: %0d cycles, ending with the start of line %0d",
               longest, longest_line);
      $display("line %0d: %s (%0d earlier lines not started at its last word), started %0d cycles after line %0d, left %0d cycles after its last word",
               longest_line, packet_kind(packet_in_burst[packet]), lines_waiting_at_last_word[packet], longest,
               longest_line - 1, line_end_cycle[longest_line] - last_word_cycle[packet]);
      if (longest <= LINE_PERIOD)
        fail($sformatf("every line of a burst started within %0d cycles of the line before it, so the fill of packet 9 held no rotation",
                       LINE_PERIOD));
      $display("FIGURE late_fill_start_gap %0d", longest);
      $display("FIGURE late_fill_latency %0d", line_end_cycle[longest_line] - last_word_cycle[packet]);
    end
  endtask

  // Run fullscale: noise lines followed by full-scale lines
  task automatic run_fullscale();
    require_set_a();
    prepare(0);
    reg_write(IRQ_ENABLE_ADDR, SAT);
    send_stream(0, packet_count - 1);
    finish_traffic(12 * LINE_PERIOD);
  endtask

  // Run trim: TRIM and REF_EXP written in mid-line
  task automatic run_trim();
    require_set_a();
    prepare(0);
    mid_line_params = 1;
    send_stream(0, packet_count - 1);
    finish_traffic(12 * LINE_PERIOD);
    $display("%0d TRIM and REF_EXP writes, %0d of them while a line was sent", param_writes, mid_line_param_writes);
    if (mid_line_param_writes < 2)
      fail("fewer than two TRIM or REF_EXP writes fell in mid-line");
  endtask

  // Run tables: refused table accesses in traffic, then set B while stopped, then the out-of-range set C
  task automatic run_tables();
    int first_b;
    int first_c;

    first_b = packet_count;
    first_c = packet_count;
    for (int p = packet_count - 1; p >= 0; p--) begin
      if (params[p][17:16] == 1)
        first_b = p;
      if (params[p][17:16] == 2)
        first_c = p;
    end
    for (int p = 1; p < packet_count; p++)
      if (params[p][17:16] < params[p - 1][17:16])
        fail("the packets of case tables are not in the order of their table sets");
    if (first_b == 0 || first_c <= first_b || first_c == packet_count)
      fail("case tables has no packets of all three sets");
    prepare(0);
    start_stream(0, first_b - 1);
    wait (last_header_packet >= 0);
    refused_table_accesses("while packets arrive");
    wait_mid_line(6 * LINE_PERIOD);
    refused_table_accesses("while a line is sent");
    if (all_lines_out())
      fail("the lines had left before the refused table accesses ended");
    end_stream();
    finish_traffic(8 * LINE_PERIOD);
    enter_stopped();
    check_tables(0);
    start_stream(first_b, first_c - 1);
    load_tables(1);
    check_tables(1);
    if (words_accepted[first_b] != 0)
      fail("a packet was taken while stopped");
    leave_stopped();
    end_stream();
    finish_traffic(12 * LINE_PERIOD);

    // Saturated block factors and butterflies are counted and raise IRQ_STATUS.SAT
    enter_stopped();
    change_tables(1, 2);
    reg_write(IRQ_ENABLE_ADDR, SAT);
    leave_stopped();
    send_stream(first_c, packet_count - 1);
    finish_traffic(12 * LINE_PERIOD);
  endtask

  // Write the words in which two table sets differ, and read each back
  task automatic change_tables(input int from_set, input int to_set);
    int changed;

    changed = 0;
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < table_size(t); i++)
        if (table_value(from_set, t, i) != table_value(to_set, t, i)) begin
          reg_write(table_base(t) + 4 * i, table_value(to_set, t, i));
          check_read(table_base(t) + 4 * i, table_value(to_set, t, i), "changed table word");
          changed++;
        end
    $display("changed %0d table words from set %s to set %s at cycle %0d", changed, set_name(from_set),
             set_name(to_set), cycle);
  endtask

  // Start a core access and assert a reset in its data phase
  task automatic access_with_reset(input bit write, input [13:0] address, input [31:0] value, input bit core,
                                   input real delay_ns, output bit error, output bit lost);
    reg [31:0] unused;
    int waits;

    reset_delay_ns = delay_ns;
    reset_core_domain = core;
    reset_armed = 1;
    ahb_access(write, address, value, 3'd2, 0, unused, error, lost, waits);
    wait (!reset_armed);
  endtask

  // Assert the armed reset a set time into the next data phase, or a set time into the clk_core cycle in
  // which a table write is at the pins of u_tw or u_rep_e, u_rep_o
  initial begin
    reset_armed = 0;
    forever begin
      wait (reset_armed && ahb_data_phase);
      // The request toggles at the second hclk edge of the data phase, and the macro written through the
      // table port has csb0 and web0 low in the cycle that begins at the fifth clk_core edge after it, at
      // every phase of the two clocks
      if (reset_at_table_write) begin
        repeat (2)
          @(posedge hclk);
        repeat (5)
          @(posedge clk_core);
      end
      #(reset_delay_ns);
      if (reset_core_domain)
        assert_core_reset();
      else
        assert_ahb_reset();
      reset_armed = 0;
    end
  end

  // Run reset_core: rst_n alone in line traffic and in AHB accesses
  task automatic run_reset_core();
    bit error;
    bit lost;
    int waits;
    reg [31:0] value;
    reg [31:0] bridge;
    reg [31:0] old_word;
    int word_index;
    int start;

    require_set_a();
    if (packet_count != 16)
      fail($sformatf("case reset_core has %0d packets, not 16", packet_count));
    prepare(0);
    reg_write(IRQ_ENABLE_ADDR, LINE_DONE);
    send_stream(0, 3);
    // Reset with packet 4 half sent, a line in the output and an access in flight
    pause_packet = 4;
    pause_word = 50;
    pause_kind = PAUSE_UNTIL_RESET;
    start_stream(4, 4);
    wait (words_accepted[4] >= 50);
    wait_mid_line(8 * LINE_PERIOD, 200);
    if (current_line < 0)
      fail("no line was being sent before the core reset");
    access_with_reset(1, TRIM_ADDR, 32'h1A5, 1, 3.3, error, lost);
    if (lost || !error)
      fail("a core register write in flight at rst_n did not end with ERROR");
    end_stream();

    // In reset: BRIDGE, refused accesses, ports low
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(BRIDGE_ADDR, bridge);
      if (bridge[1])
        break;
    end
    if (bridge[1:0] != 2'b10)
      fail($sformatf("BRIDGE reads 0x%08h in core reset, CORE_IN_RESET alone expected", bridge));
    reg_write(TRIM_ADDR, 32'h155, ERROR);
    reg_read(LOADED_ADDR, value, ERROR);
    wait_cycles(40);
    // Release, with an access in the first hclk cycle after
    @(posedge hclk);
    #(3.1);
    rst_n = 1;
    $display("rst_n released at cycle %0d", cycle);
    ahb_access(1, REF_EXP_ADDR, 32'h2A, 3'd2, 0, value, error, lost, waits);
    if (lost)
      fail("first access after rst_n rose got no response");
    $display("first access after rst_n: %s", error ? "ERROR" : "OKAY");
    wait_core_ready();
    check_read(REF_EXP_ADDR, error ? 32'h0 : 32'h2A, "after the first access after rst_n");
    current_ref_exp = error ? 0 : 32'h2A;
    check_read(TRIM_ADDR, 32'h0, "after core reset (a write in reset changes nothing)");
    check_read(LOADED_ADDR, 32'h0, "after core reset");
    check_read(STATUS_ADDR, NOT_LOADED, "after core reset");
    check_read(LINE_COUNT_ADDR, 32'h0, "after core reset");
    check_read(IRQ_STATUS_ADDR, 32'h0, "after core reset");
    check_read(IRQ_ENABLE_ADDR, 32'h0, "after core reset");
    if (in_ready)
      fail("in_ready high after core reset with LOADED 0");
    // Tables kept through the reset
    enter_stopped();
    check_tables(0);
    // Reset in a table write while stopped
    word_index = 517;
    old_word = table_value(0, 2, word_index);
    access_with_reset(1, table_base(2) + 4 * word_index, ~old_word, 1, 2.7, error, lost);
    if (lost || !error)
      fail("a table write in flight at rst_n did not end with ERROR");
    wait_cycles(25);
    #(4.9);
    rst_n = 1;
    $display("rst_n released at cycle %0d", cycle);
    ahb_access(0, LOADED_ADDR, 32'h0, 3'd2, 0, value, error, lost, waits);
    if (lost)
      fail("first access after the second rst_n release got no response");
    else if (!error && value != 0)
      fail($sformatf("LOADED reads 0x%08h in the first access after the second core reset", value));
    $display("first access after the second rst_n release: %s", error ? "ERROR" : "OKAY");
    wait_core_ready();
    check_read(LOADED_ADDR, 32'h0, "after the second core reset");
    enter_stopped();
    check_tables(0, 2, word_index, ~old_word);
    reg_write(table_base(2) + 4 * word_index, old_word);
    // Mark again and send the rest
    reg_write(LOADED_ADDR, 32'hF);
    reg_write(IRQ_STATUS_ADDR, 32'h1F);
    reg_write(IRQ_ENABLE_ADDR, LINE_DONE);
    leave_stopped();
    pause_kind = PAUSE_NONE;
    send_stream(5, 7);
    finish_traffic(12 * LINE_PERIOD);

    // Reset between clock edges while u_tw writes a twiddle word. The forward engine's last twiddle read
    // of a line is entry 0 (measured), and its address holds that entry while it is idle, so a port select
    // cleared by the reset would move addr0 from entry 200 to 0 during the write.
    enter_stopped();
    word_index = 200;
    old_word = table_value(0, 3, word_index);
    reset_at_table_write = 1;
    access_with_reset(1, table_base(3) + 4 * word_index, ~old_word, 1, 4.1, error, lost);
    reset_at_table_write = 0;
    if (lost || !error)
      fail("a twiddle write in flight at rst_n did not end with ERROR");
    $display("rst_n asserted 4.1 ns into the cycle of the write to twiddle entry %0d", word_index);
    wait_cycles(30);
    #(3.7);
    rst_n = 1;
    $display("rst_n released at cycle %0d", cycle);
    ahb_access(0, LOADED_ADDR, 32'h0, 3'd2, 0, value, error, lost, waits);
    if (lost)
      fail("first access after the third rst_n release got no response");
    else if (!error && value != 0)
      fail($sformatf("LOADED reads 0x%08h in the first access after the third core reset", value));
    $display("first access after the third rst_n release: %s", error ? "ERROR" : "OKAY");
    wait_core_ready();
    check_read(LOADED_ADDR, 32'h0, "after the third core reset");
    enter_stopped();
    check_tables(0, 3, word_index, ~old_word);
    reg_write(table_base(3) + 4 * word_index, old_word);

    // Reset between clock edges while u_rep_o writes a replica word. The multiply stage reads the replica
    // on port 1, so a reset may drop the write but must not move its address or data.
    word_index = 301;
    old_word = table_value(0, 2, word_index);
    reset_at_table_write = 1;
    access_with_reset(1, table_base(2) + 4 * word_index, ~old_word, 1, 4.1, error, lost);
    reset_at_table_write = 0;
    if (lost || !error)
      fail("a replica write in flight at rst_n did not end with ERROR");
    $display("rst_n asserted 4.1 ns into the cycle of the write to replica word %0d", word_index);
    wait_cycles(30);
    #(3.7);
    rst_n = 1;
    $display("rst_n released at cycle %0d", cycle);
    wait_core_ready();
    check_read(LOADED_ADDR, 32'h0, "after the core reset in a replica write");
    enter_stopped();
    check_tables(0, 2, word_index, ~old_word);
    reg_write(table_base(2) + 4 * word_index, old_word);

    // Reset between clock edges in line traffic. With out_ready high and packets 8 to 12 back to back, the
    // fill or an engine writes port 0 of a line bank in nearly every clk_core cycle once the first of them
    // is being sent. From the idle block after a reset, the first line of the stream starts to leave at the
    // third rotation, where the buffers hold the roles that a reset gives them, and the second at the fourth,
    // where they do not; so the reset comes while line 9 is sent, when it moves the role of every line bank
    // and with it the pins of the writes in flight. The write-hold check of the replica and twiddle macros
    // stays on; the tables must read back whole, and the packets after the reset must come out bit-exact.
    reg_write(LOADED_ADDR, 32'hF);
    reg_write(IRQ_STATUS_ADDR, 32'h1F);
    leave_stopped();
    start_stream(8, 12);
    start = cycle;
    while (line_state[packet_line[9]] == WAITING && cycle - start < 8 * LINE_PERIOD)
      @(posedge clk_core);
    wait_mid_line(LINE_PERIOD, 300);
    if (current_line != packet_line[9] || words_accepted[12] == 0)
      fail("line traffic was not as planned at the core reset: line of packet 9 being sent and packet 12 started");
    @(posedge clk_core);
    #(core_period_ns - 4.93);
    assert_core_reset();
    $display("rst_n asserted 4.93 ns before a clk_core edge, in line traffic");
    end_stream();
    wait_cycles(30);
    #(2.9);
    rst_n = 1;
    $display("rst_n released at cycle %0d", cycle);
    wait_core_ready();
    check_read(LOADED_ADDR, 32'h0, "after the core reset in line traffic");
    check_read(LINE_COUNT_ADDR, 32'h0, "after the core reset in line traffic");
    enter_stopped();
    check_tables(0);
    reg_write(LOADED_ADDR, 32'hF);
    reg_write(IRQ_STATUS_ADDR, 32'h1F);
    reg_write(IRQ_ENABLE_ADDR, LINE_DONE);
    leave_stopped();
    send_stream(13, packet_count - 1);
    finish_traffic(12 * LINE_PERIOD);
  endtask

  // Run reset_ahb: hresetn alone in line traffic and in AHB accesses
  task automatic run_reset_ahb();
    bit error;
    bit lost;
    bit write_error;
    bit read_error;
    int waits;
    reg [31:0] value;

    require_set_a();
    prepare(0);
    reg_write(SCRATCH_ADDR, 32'h5A5A1234);
    check_read(SCRATCH_ADDR, 32'h5A5A1234, "SCRATCH before hresetn");
    reg_write(IRQ_ENABLE_ADDR, LINE_DONE);
    send_stream(0, packet_count - 1);
    // Reset in a core register write, in mid-line
    wait_mid_line(8 * LINE_PERIOD, 100);
    access_with_reset(1, IRQ_ENABLE_ADDR, LINE_DONE | HDR_ERR, 0, 4.1, error, lost);
    if (!lost)
      fail("a core access answered while hresetn was low");
    repeat (6)
      @(posedge hclk);
    // Release, then write and read SCRATCH back to back in the first cycles
    @(negedge hclk);
    hresetn = 1;
    ahb_write_read(SCRATCH_ADDR, 32'hC0FFEE01, value, write_error, read_error);
    if (write_error || read_error || value != 32'hC0FFEE01)
      fail($sformatf("SCRATCH write and read in the first cycles after hresetn: %s, %s, read 0x%08h",
                     write_error ? "ERROR" : "OKAY", read_error ? "ERROR" : "OKAY", value));
    wait_core_ready();
    reg_read(IRQ_ENABLE_ADDR, value);
    if (value != LINE_DONE && value != (LINE_DONE | HDR_ERR))
      fail($sformatf("IRQ_ENABLE reads 0x%08h after a write cut by hresetn", value));
    reg_write(IRQ_ENABLE_ADDR, LINE_DONE);
    check_irq("after the first hresetn");
    // Reset in a core register read, in a later line
    wait_mid_line(8 * LINE_PERIOD, 100);
    access_with_reset(0, LINE_COUNT_ADDR, 32'h0, 0, 6.2, error, lost);
    if (!lost)
      fail("a core access answered while hresetn was low");
    repeat (5)
      @(posedge hclk);
    // Release with a core register read in the first cycle
    @(negedge hclk);
    hresetn = 1;
    ahb_access(0, IRQ_ENABLE_ADDR, 32'h0, 3'd2, 1, value, error, lost, waits);
    $display("core read in the first cycle after hresetn: %0d wait states", waits);
    if (lost || error || value != LINE_DONE)
      fail($sformatf("core read in the first cycle after hresetn: %s, IRQ_ENABLE 0x%08h",
                     lost ? "no response" : error ? "ERROR" : "OKAY", value));
    if (waits == 0)
      fail("core read in the first cycle after hresetn had no wait state");
    check_read(SCRATCH_ADDR, 32'h0, "after hresetn");
    check_irq("after the second hresetn");
    finish_traffic(12 * LINE_PERIOD);
  endtask

  // Write and read one hclk register back to back, starting in this hclk cycle
  task automatic ahb_write_read(input [13:0] address, input [31:0] value, output reg [31:0] read_data,
                                output bit write_error, output bit read_error);
    bus.get(1);
    ahb_request_address = address;
    ahb_request_data = value;
    ahb_request_pair = 1;
    ahb_requested++;
    wait (ahb_served == ahb_requested);
    read_data = ahb_result_data;
    write_error = ahb_result_write_error;
    read_error = ahb_result_error;
    bus.put(1);
  endtask

  // The master's half of ahb_write_read
  task automatic ahb_pair();
    reg [13:0] address;
    reg [31:0] value;

    address = ahb_request_address;
    value = ahb_request_data;
    ahb_accesses += 2;

    // Write address phase
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1;
    hsize = 3'd2;
    do
      @(posedge hclk);
    while (!hready);
    // Read address phase in the write's data phase
    @(negedge hclk);
    hwdata = value;
    hwrite = 0;
    do
      @(posedge hclk);
    while (!hready);
    ahb_result_write_error = hresp;

    // Read data phase
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    do
      @(posedge hclk);
    while (!hreadyout);
    ahb_result_error = hresp;
    ahb_result_data = hrdata;
  endtask

  // Bus checks: wrong sizes, unaligned and unmapped addresses, read-only registers
  task automatic bus_checks();
    reg [31:0] value;
    bit error;
    bit lost;
    int waits;

    check_read(ID_ADDR, ID_VALUE, "ID");
    reg_write(ID_ADDR, 32'h12345678);
    check_read(ID_ADDR, ID_VALUE, "ID after a write");
    reg_write(SCRATCH_ADDR, 32'hDEADBEEF);
    check_read(SCRATCH_ADDR, 32'hDEADBEEF, "SCRATCH");
    check_read(BRIDGE_ADDR, CORE_READY, "BRIDGE");
    // Wrong sizes and unaligned addresses
    ahb_access(1, SCRATCH_ADDR, 32'h11111111, 3'd1, 0, value, error, lost, waits);
    if (!error)
      fail("halfword write to SCRATCH ended OKAY");
    ahb_access(1, SCRATCH_ADDR, 32'h22222222, 3'd0, 0, value, error, lost, waits);
    if (!error)
      fail("byte write to SCRATCH ended OKAY");
    ahb_access(0, ID_ADDR, 32'h0, 3'd3, 0, value, error, lost, waits);
    if (!error)
      fail("doubleword read of ID ended OKAY");
    reg_write(SCRATCH_ADDR + 14'h2, 32'h33333333, ERROR);
    reg_write(TRIM_ADDR + 14'h1, 32'h3FF, ERROR);
    ahb_access(1, TRIM_ADDR, 32'h3FF, 3'd1, 0, value, error, lost, waits);
    if (!error)
      fail("halfword write to TRIM ended OKAY");
    check_read(SCRATCH_ADDR, 32'hDEADBEEF, "after refused writes");
    check_read(TRIM_ADDR, 32'h0, "after refused writes");
    // Addresses outside the map
    reg_read(14'h000C, value, ERROR);
    reg_read(14'h0038, value, ERROR);
    reg_write(14'h0038, 32'h1, ERROR);
    reg_read(14'h0FFC, value, ERROR);
    reg_read(14'h1140, value, ERROR);
    reg_read(14'h3400, value, ERROR);
    reg_write(14'h3FFC, 32'h1, ERROR);
    // Idle transfer with hsel high
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b00;
    haddr = SCRATCH_ADDR;
    hwrite = 1;
    hsize = 3'd2;
    @(negedge hclk);
    hwdata = 32'h44444444;
    hsel = 0;
    hwrite = 0;
    @(posedge hclk);
    if (!hreadyout || hresp)
      fail("IDLE transfer not answered OKAY with no wait state");
    check_read(SCRATCH_ADDR, 32'hDEADBEEF, "after an IDLE transfer");
    // Read-only registers ignore writes
    reg_write(STATUS_ADDR, 32'hFFFFFFFF);
    reg_write(LINE_COUNT_ADDR, 32'hFFFF);
    reg_write(BRIDGE_ADDR, 32'h0);
    check_read(STATUS_ADDR, NOT_LOADED, "after a write to STATUS");
    check_read(LINE_COUNT_ADDR, 32'h0, "after a write to LINE_COUNT");
    check_read(BRIDGE_ADDR, CORE_READY, "after a write to BRIDGE");
    // Unlisted bits read 0
    reg_write(TRIM_ADDR, 32'hFFFFFFFF);
    check_read(TRIM_ADDR, 32'h3FF, "TRIM field");
    reg_write(REF_EXP_ADDR, 32'hFFFFFFFF);
    check_read(REF_EXP_ADDR, 32'h3F, "REF_EXP field");
    reg_write(IRQ_ENABLE_ADDR, 32'hFFFFFFFF);
    check_read(IRQ_ENABLE_ADDR, 32'h1F, "IRQ_ENABLE field");
    reg_write(LOADED_ADDR, 32'hFFFFFFF0);
    check_read(LOADED_ADDR, 32'h0, "LOADED field");
    reg_write(TRIM_ADDR, 32'h0);
    reg_write(REF_EXP_ADDR, 32'h0);
    reg_write(IRQ_ENABLE_ADDR, 32'h0);
    $display("bus checks done at cycle %0d", cycle);
  endtask

  // Run malformed: dropped packets among good ones, and a DMA pause; then one-word packets dropped back to back
  // up to and past the limit of DROP_COUNT, before the last packet of the case
  task automatic run_malformed();
    int good_seen;
    int drops;
    int last;
    reg [31:0] status;
    reg [31:0] flag;

    require_set_a();
    prepare(0);
    last = packet_count - 1;
    if (packet_check[last] != GOOD)
      fail("the last packet of case malformed is not a good one");
    reg_write(IRQ_ENABLE_ADDR, HDR_ERR | LEN_ERR);
    // Pause inside the fourth good packet
    good_seen = 0;
    for (int p = 0; p < packet_count; p++) begin
      if (packet_check[p] == GOOD) begin
        good_seen++;
        if (good_seen == 4) begin
          pause_packet = p;
          pause_word = 100;
          pause_kind = PAUSE_UNTIL_LINES_OUT;
        end
      end
    end

    drops = 0;
    for (int p = 0; p < last; p++) begin
      send_stream(p, p);
      if (packet_check[p] != GOOD) begin
        drops++;
        drops_since_reset++;
        flag = packet_check[p] == HEADER_ERROR ? HDR_ERR : LEN_ERR;
        for (int poll = 0; poll < 50; poll++) begin
          reg_read(IRQ_STATUS_ADDR, status);
          if (status & flag)
            break;
        end
        if (!(status & flag) || (status & (HDR_ERR | LEN_ERR)) != flag)
          fail($sformatf("packet %0d (%s): IRQ_STATUS 0x%02h", p,
                         packet_check[p] == HEADER_ERROR ? "header error" : "length error", status));
        check_read(DROP_COUNT_ADDR, drops, $sformatf("after dropped packet %0d", p));
        check_irq($sformatf("after dropped packet %0d", p));
        reg_write(IRQ_STATUS_ADDR, HDR_ERR | LEN_ERR);
        reg_read(IRQ_STATUS_ADDR, status);
        if (status & (HDR_ERR | LEN_ERR))
          fail($sformatf("IRQ_STATUS 0x%02h after clearing the error bits", status));
        check_irq($sformatf("after clearing the drop of packet %0d", p));
        $display("packet %0d dropped as expected (%s)", p, flag == HDR_ERR ? "HDR_ERR" : "LEN_ERR");
      end
    end

    // Bring DROP_COUNT to one below its limit, step into it, and hold it there with both kinds of drop
    send_drops(DROP_COUNT_LIMIT - 1 - drops_since_reset);
    check_read(DROP_COUNT_ADDR, DROP_COUNT_LIMIT - 1, "one drop below its limit");
    send_drops(1);
    check_read(DROP_COUNT_ADDR, DROP_COUNT_LIMIT, "at its limit");
    send_drops(1000);
    check_read(DROP_COUNT_ADDR, DROP_COUNT_LIMIT, "after 1,000 drops at its limit");
    reg_read(IRQ_STATUS_ADDR, status);
    if ((status & (HDR_ERR | LEN_ERR)) != (HDR_ERR | LEN_ERR))
      fail($sformatf("IRQ_STATUS 0x%02h after one-word drops of both kinds", status));
    reg_write(IRQ_STATUS_ADDR, HDR_ERR | LEN_ERR);

    // Decode the last packet after the drops
    send_stream(last, last);
    finish_traffic(12 * LINE_PERIOD);
    check_read(ID_ADDR, ID_VALUE, "at the end of the run");
  endtask

  // Offer one-word packets, a header with a wrong sync byte and a good header in turn, each with in_last, one
  // a cycle while in_ready is high; the ingress drops every one
  task automatic send_drops(input int count);
    int start;
    int sent;
    reg [31:0] header;

    start = cycle;
    sent = 0;
    while (sent < count) begin
      header = next_random();
      if (drops_since_reset % 2 == 0) begin
        header[31:24] = header[31:24] == 8'hBA ? 8'hBB : header[31:24];
      end else begin
        header[31:24] = 8'hBA;
        header[23:20] = 3 + header[21:20] % 3;
      end
      @(negedge clk_core);
      in_valid = 1;
      in_data = header;
      in_last = 1;
      do
        @(posedge clk_core);
      while (!in_ready);
      sent++;
      drops_since_reset++;
    end
    @(negedge clk_core);
    in_valid = 0;
    in_last = 0;
    $display("%0d one-word packets dropped in %0d cycles, %0d since reset, cycle %0d", count, cycle - start,
             drops_since_reset, cycle);
  endtask

  // Run unloaded: packets refused until every table is marked
  task automatic run_unloaded();
    reg [31:0] value;
    int start;

    require_set_a();
    wait_core_ready();
    bus_checks();
    check_read(STATUS_ADDR, NOT_LOADED, "after reset");
    check_read(LOADED_ADDR, 32'h0, "after reset");
    reg_write(table_base(0), 32'h1234, ERROR);
    reg_read(table_base(3), value, ERROR);
    start_stream(0, packet_count - 1);
    wait_cycles(3000);
    if (words_accepted[0] != 0)
      fail("a packet was taken with LOADED 0");
    reg_write(LOADED_ADDR, 32'h7);
    wait_cycles(500);
    check_read(STATUS_ADDR, NOT_LOADED, "with LOADED 0x7");
    if (words_accepted[0] != 0)
      fail("a packet was taken with LOADED 0x7");
    enter_stopped();
    load_tables(0);
    check_read(LOADED_ADDR, 32'h7, "after writing the tables");
    reg_write(LOADED_ADDR, 32'hF);
    check_read(STATUS_ADDR, STOPPED | STOP, "after marking the tables");
    if (words_accepted[0] != 0)
      fail("a packet was taken before CTRL.STOP was cleared");
    start = cycle;
    leave_stopped();
    wait (words_accepted[0] > 0 || cycle - start > 1000);
    if (words_accepted[0] == 0)
      fail("the waiting packet was not taken after the tables were marked");
    end_stream();
    finish_traffic(12 * LINE_PERIOD);
  endtask

  // Run stop: STOP with complete packets waiting
  task automatic run_stop();
    reg [31:0] status;
    int stop_packet;

    require_set_a();
    prepare(0);
    reg_write(IRQ_ENABLE_ADDR, STOPPED_EVENT);
    stop_packet = packet_count > 4 ? 3 : packet_count - 2;
    start_stream(0, packet_count - 1);
    wait (words_accepted[stop_packet] >= 50);
    $display("packet %0d in progress, %0d lines out", stop_packet, count_complete_lines());
    reg_write(CTRL_ADDR, 32'h1);
    reg_read(STATUS_ADDR, status);
    if ((status & (STOPPED | STOP | BUSY)) != (STOP | BUSY))
      fail($sformatf("STATUS 0x%08h with lines inside after CTRL.STOP, STOP and BUSY expected", status));
    refused_table_accesses("with STOP set and lines inside");
    wait_status(STOPPED, STOPPED, 8 * LINE_PERIOD, "STATUS.STOPPED after the waiting lines");
    for (int p = 0; p <= stop_packet; p++)
      if (!packet_sent[p] || line_state[packet_line[p]] != COMPLETE)
        fail($sformatf("packet %0d not taken whole and sent before STOPPED", p));
    if (words_accepted[stop_packet + 1] != 0)
      fail("a packet was taken after CTRL.STOP");
    check_read(IRQ_STATUS_ADDR, STOPPED_EVENT | LINE_DONE, "in the stopped state");
    check_irq("in the stopped state");
    check_tables(0);
    if (words_accepted[stop_packet + 1] != 0)
      fail("a packet was taken in the stopped state");
    reg_write(IRQ_STATUS_ADDR, STOPPED_EVENT);
    check_irq("after clearing IRQ_STATUS.STOPPED");
    leave_stopped();
    end_stream();
    finish_traffic(12 * LINE_PERIOD);
    stop_meets_table_write();
    finish_traffic(LINE_PERIOD);
  endtask

  // Let the stopped state begin at each cycle of a table write in turn. The input holds a started packet, so
  // STOP waits for it; the packet then ends short, is dropped, and the block is empty. A write that ends OKAY
  // must be done, one that ends with ERROR must change nothing, and both kinds must occur.
  task automatic stop_meets_table_write();
    localparam [31:0] HEADER = 32'hBA30F00D;
    int word_index;
    reg [31:0] old_word;
    reg [31:0] new_word;
    reg [31:0] value;
    bit error;
    bit lost;
    int waits;
    int done_count;
    int refused_count;

    word_index = 300;
    old_word = table_value(0, 2, word_index);
    done_count = 0;
    refused_count = 0;
    for (int delay = 0; delay < 24; delay++) begin
      // Start a packet, then set STOP, which waits for the packet to end
      @(negedge clk_core);
      in_valid = 1;
      in_data = HEADER;
      in_last = 0;
      do
        @(posedge clk_core);
      while (!in_ready);
      @(negedge clk_core);
      in_valid = 0;
      reg_write(CTRL_ADDR, 32'h1);
      check_read(STATUS_ADDR, STOP | BUSY, "with STOP set inside a packet");

      // End the packet a number of cycles into the data phase of a table write
      new_word = old_word ^ (32'h00010001 << (delay % 15));
      short_end_delay = delay;
      short_end_armed = 1;
      ahb_access(1, table_base(2) + 4 * word_index, new_word, 3'd2, 0, value, error, lost, waits);
      wait (!short_end_armed);
      drops_since_reset++;
      wait_status(STOPPED, STOPPED, 1000, "STATUS.STOPPED after the short packet");
      reg_read(table_base(2) + 4 * word_index, value);
      if (lost)
        fail($sformatf("table write meeting the stopped state %0d cycles into its data phase got no response", delay));
      else if (!error && value != new_word)
        fail($sformatf("table write %0d cycles before the stopped state ended OKAY but reads 0x%08h, not 0x%08h",
                       delay, value, new_word));
      else if (error && value != old_word)
        fail($sformatf("table write %0d cycles before the stopped state ended with ERROR but reads 0x%08h, not 0x%08h",
                       delay, value, old_word));
      if (error) begin
        refused_count++;
      end else begin
        done_count++;
        reg_write(table_base(2) + 4 * word_index, old_word);
      end
      reg_write(CTRL_ADDR, 32'h0);
    end
    $display("table writes meeting the stopped state: %0d done, %0d refused", done_count, refused_count);
    if (done_count == 0 || refused_count == 0)
      fail("the table writes did not meet the start of the stopped state");
    reg_write(IRQ_STATUS_ADDR, LEN_ERR | STOPPED_EVENT);
  endtask

  // End the started packet short, a set number of cycles into the next data phase
  initial begin
    short_end_armed = 0;
    forever begin
      wait (short_end_armed && ahb_data_phase);
      repeat (short_end_delay)
        @(posedge clk_core);
      @(negedge clk_core);
      in_valid = 1;
      in_data = 32'h0;
      in_last = 1;
      do
        @(posedge clk_core);
      while (!in_ready);
      @(negedge clk_core);
      in_valid = 0;
      in_last = 0;
      short_end_armed = 0;
    end
  end

  // Read case saturation and table set D
  task automatic load_sat_case();
    for (int i = 0; i < 4; i++)
      sat_info[i] = 0;
    sat_params[0] = 0;
    $readmemh("tests/cases/saturation/info.hex", sat_info);
    if (sat_info[0] < 195 || sat_info[0] > SAT_PACKET_WORDS || sat_info[1] != 1 || sat_info[3] != 1
        || sat_info[2] == 0 || sat_info[2] > 1024) begin
      fail($sformatf("case saturation missing or not one line (info %0d %0d %0d %0d)", sat_info[0], sat_info[1],
                     sat_info[2], sat_info[3]));
      stop_run();
    end
    $readmemh("tests/cases/saturation/packets.hex", sat_packet, 0, sat_info[0] - 1);
    $readmemh("tests/cases/saturation/params.hex", sat_params, 0, 0);
    $readmemh("tests/cases/saturation/expected.hex", sat_expected, 0, sat_info[2] - 1);
    $readmemh("tests/cases/tables_d/sigma.hex", sat_sigma);
    $readmemh("tests/cases/tables_d/gain.hex", sat_gain);
    $readmemh("tests/cases/tables_d/replica.hex", sat_replica);
    $readmemh("tests/cases/tables_d/twiddle.hex", sat_twiddle);
    sat_per_line = sat_params[0][35:20];
    sat_line_length = sat_info[2];
    sat_first_tag = sat_packet[0][15:0];
    if (!sat_packet[sat_info[0] - 1][32] || sat_params[0][17:16] != 3 || sat_per_line == 0
        || sat_line_length != 1024 - sat_params[0][15:6] || sat_expected[sat_line_length - 1][48] != 1)
      fail("case saturation is not one set D line that saturates");
    $display("case saturation: %0d words, %0d saturated butterflies a line, %0d samples a line", sat_info[0],
             sat_per_line, sat_line_length);
  endtask

  function automatic [31:0] sat_table_value(input int table_index, input int index);
    case (table_index)
      0: return sat_sigma[index];
      1: return sat_gain[index];
      2: return sat_replica[index];
      default: return sat_twiddle[index];
    endcase
  endfunction

  // Compare one output sample of a set D line; each line carries the tag it was sent with
  task automatic take_sat_sample();
    reg [48:0] seen;
    reg [48:0] wanted;

    seen = {out_last, out_tag, out_data};
    samples_taken++;
    wanted = sat_expected[sat_position][48:0];
    wanted[47:32] = sat_first_tag + sat_lines_out[15:0];
    if (seen != wanted) begin
      mismatches++;
      if (mismatches <= 8)
        fail($sformatf("set D line %0d address %0d: expected last %0d tag 0x%04h data 0x%08h, seen last %0d tag 0x%04h data 0x%08h",
                       sat_lines_out, 1024 - sat_line_length + sat_position, wanted[48], wanted[47:32],
                       wanted[31:0], seen[48], seen[47:32], seen[31:0]));
      else
        failures++;
    end
    sat_position++;
    if (out_last || sat_position == sat_line_length) begin
      if (sat_position != sat_line_length)
        fail($sformatf("set D line %0d ended after %0d of %0d samples", sat_lines_out, sat_position,
                       sat_line_length));
      sat_position = 0;
      sat_lines_out++;
      lines_since_reset++;
      saturations_since_reset += sat_per_line;
    end
  endtask

  // Offer the set D packet once for each line from first to last, back to back, with tag first tag + line
  task automatic send_sat_lines(input int first, input int last);
    reg [35:0] word;

    for (int line = first; line <= last; line++) begin
      for (int w = 0; w < sat_info[0]; w++) begin
        word = sat_packet[w];
        if (w == 0)
          word[15:0] = sat_first_tag + line[15:0];
        @(negedge clk_core);
        in_valid = 1;
        in_data = word[31:0];
        in_last = word[32];
        do
          @(posedge clk_core);
        while (!in_ready);
      end
    end
    @(negedge clk_core);
    in_valid = 0;
    in_last = 0;
  endtask

  // Wait until a number of set D lines has left
  task automatic wait_sat_lines(input int count);
    int start;

    start = cycle;
    while (sat_lines_out < count && cycle - start < (count + 4) * LINE_PERIOD)
      @(posedge clk_core);
    if (sat_lines_out < count)
      fail($sformatf("%0d of %0d set D lines left", sat_lines_out, count));
  endtask

  // Drive SAT_COUNT to its limit with real saturating lines. The first burst stops just below 0xFFFF; three
  // more lines pass it by more than one line, so a counter that wrapped would read a small value
  task automatic run_sat_limit();
    int first_burst;
    int total_lines;
    int changed;
    int count_before;
    reg [31:0] value;

    load_sat_case();
    count_before = saturations_since_reset;
    first_burst = (SAT_COUNT_LIMIT - count_before) / sat_per_line;
    total_lines = first_burst + 3;
    $display("SAT_COUNT at %0d: %0d lines should bring it to %0d, %0d lines to %0d events", count_before,
             first_burst, count_before + first_burst * sat_per_line, total_lines,
             count_before + total_lines * sat_per_line);
    if (count_before + (total_lines - 1) * sat_per_line <= SAT_COUNT_LIMIT)
      fail("the set D lines do not pass the SAT_COUNT limit by a whole line");

    // Change the tables from set A to set D
    enter_stopped();
    changed = 0;
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < table_size(t); i++)
        if (sat_table_value(t, i) != table_value(0, t, i)) begin
          reg_write(table_base(t) + 4 * i, sat_table_value(t, i));
          check_read(table_base(t) + 4 * i, sat_table_value(t, i), "set D table word");
          changed++;
        end
    $display("changed %0d table words from set A to set D at cycle %0d", changed, cycle);
    reg_write(TRIM_ADDR, sat_params[0][15:6]);
    reg_write(REF_EXP_ADDR, sat_params[0][5:0]);
    current_trim = sat_params[0][15:6];
    current_ref_exp = sat_params[0][5:0];
    reg_write(IRQ_STATUS_ADDR, 32'h1F);
    leave_stopped();

    // Count up to just below the limit
    sat_phase = 1;
    sat_lines_out = 0;
    sat_position = 0;
    send_sat_lines(0, first_burst - 1);
    wait_sat_lines(first_burst);
    check_read(SAT_COUNT_ADDR, count_before + first_burst * sat_per_line, "SAT_COUNT below its limit");
    reg_read(IRQ_STATUS_ADDR, value);
    if (!(value & SAT))
      fail($sformatf("IRQ_STATUS.SAT is 0 after %0d saturating lines (IRQ_STATUS 0x%02h)", first_burst, value));
    $display("SAT_COUNT checked against 0x%04h after %0d set D lines, cycle %0d", count_before + first_burst * sat_per_line,
             first_burst, cycle);

    // Pass the limit and hold there
    send_sat_lines(first_burst, total_lines - 1);
    wait_sat_lines(total_lines);
    check_read(SAT_COUNT_ADDR, SAT_COUNT_LIMIT, "SAT_COUNT past its limit");
    $display("SAT_COUNT checked against 0x%04h after %0d set D lines and %0d events, cycle %0d", SAT_COUNT_LIMIT,
             total_lines, count_before + total_lines * sat_per_line, cycle);
    check_read(LINE_COUNT_ADDR, lines_since_reset & 32'hFFFF, "lines sent with set D");
    sat_phase = 0;
    wait_status(BUSY, 0, 4 * LINE_PERIOD, "STATUS.BUSY after the set D lines");
  endtask

  // Clocks
  initial begin
    clk_core = 0;
    hclk = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 12.5;
    forever
      #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(hclk_phase_ns);
    forever
      #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // Watchdog
  initial begin
    #(8000000.0);
    // Give the saturation counter run the time of its 130 extra lines
    if ($test$plusargs("sat_limit"))
      #(12000000.0);
    fail("watchdog: the run did not finish in 8 ms of simulated time");
    run_over = 1;
  end

  // End the run once it is over or has failed too often
  initial begin
    run_closed = 0;
    wait (run_over || failures >= MAX_PRINTED_FAILURES);
    if (!run_over)
      $display("too many failures, run stopped");
    run_closed = 1;
    finish_run();
  end

  // Sequence of the run
  initial begin
    rst_n = 0;
    hresetn = 0;
    in_valid = 0;
    in_data = 0;
    in_last = 0;
    out_ready = 1;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    bus = new(1);
    ahb_data_phase = 0;
    ahb_accesses = 0;
    ahb_wait_states = 0;
    cycle = 0;
    current_line = -1;
    position = 0;
    last_started_line = -1;
    lines_since_reset = 0;
    saturations_since_reset = 0;
    samples_taken = 0;
    mismatches = 0;
    held_valid = 0;
    held_word = 0;
    check_latency = 0;
    last_header_packet = -1;
    params_written = -1;
    stream_stop = 0;
    stream_running = 0;
    gap_percent = 0;
    gap_cycles = 0;
    pause_packet = -1;
    pause_word = 0;
    pause_kind = PAUSE_NONE;
    mid_line_params = 0;
    current_trim = 0;
    current_ref_exp = 0;
    param_writes = 0;
    mid_line_param_writes = 0;
    ready_percent = 100;
    ready_hold_low = 0;
    core_reset_count = 0;
    ahb_reset_count = 0;
    core_reset_edges = 0;
    ahb_reset_edges = 0;
    drops_since_reset = 0;
    failures = 0;
    random_state = 32'h2545F491;
    sat_phase = 0;
    sat_lines_out = 0;
    sat_position = 0;
    reset_at_table_write = 0;
    worst_latency[0] = -1;
    worst_latency[1] = -1;
    for (int p = 0; p < MAX_PACKETS; p++) begin
      packet_in_burst[p] = 0;
      lines_waiting_at_last_word[p] = 0;
      words_accepted[p] = 0;
      header_cycle[p] = 0;
      last_word_cycle[p] = 0;
      packet_sent[p] = 0;
      packet_may_be_lost[p] = 0;
      packet_line[p] = -1;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk_core %0.3f ns, hclk %0.1f ns", test_name, core_period_ns, 20.0);
    load_case();
    // Reset both domains, release hresetn on hclk and rst_n between edges
    repeat (6)
      @(negedge hclk);
    hresetn = 1;
    repeat (8)
      @(posedge clk_core);
    #(2.9);
    rst_n = 1;
    $display("resets released at cycle %0d", cycle);
    run_index = -1;
    for (int r = 0; r < RUN_COUNT; r++)
      if (test_name == run_names[r])
        run_index = r;
    if (run_index < 0) begin
      fail($sformatf("unknown run %s", test_name));
      run_over = 1;
    end
  end

  // Start the selected run. Each run is a process of its own: Verilator inlines every task into the process
  // that calls it, and a single process holding all twelve runs takes minutes to optimise.
  initial begin
    wait (run_index == 0);
    run_workload();
    run_over = 1;
  end

  initial begin
    wait (run_index == 1);
    run_rates();
    run_over = 1;
  end

  initial begin
    wait (run_index == 2);
    run_backpressure();
    run_over = 1;
  end

  initial begin
    wait (run_index == 3);
    run_single();
    run_over = 1;
  end

  initial begin
    wait (run_index == 4);
    run_fullscale();
    if ($test$plusargs("sat_limit"))
      run_sat_limit();
    run_over = 1;
  end

  initial begin
    wait (run_index == 5);
    run_trim();
    run_over = 1;
  end

  initial begin
    wait (run_index == 6);
    run_tables();
    run_over = 1;
  end

  initial begin
    wait (run_index == 7);
    run_reset_core();
    run_over = 1;
  end

  initial begin
    wait (run_index == 8);
    run_reset_ahb();
    run_over = 1;
  end

  initial begin
    wait (run_index == 9);
    run_malformed();
    run_over = 1;
  end

  initial begin
    wait (run_index == 10);
    run_unloaded();
    run_over = 1;
  end

  initial begin
    wait (run_index == 11);
    run_stop();
    run_over = 1;
  end

  initial begin
    wait (run_index == 12);
    run_late_fill();
    run_over = 1;
  end

endmodule
