// gaggenau_trk top-level testbench

`timescale 1ns/1ps

module gaggenau_trk_tb;

  localparam int hypotheses   = 3;
  localparam int axi_timeout  = 200;

  // divided clocks against the edges at which the first rst_n stage samples it
  localparam int last_pulse_after_assert   = 3;
  localparam int first_pulse_after_release = 3;
  localparam int rst_n_low_cycles          = 8;

  // clock monitor states
  localparam int clock_unknown = 0;
  localparam int clock_reset   = 1;
  localparam int clock_start   = 2;
  localparam int clock_run     = 3;
  localparam int clock_stop    = 4;
  localparam int clock_paused  = 5;
  localparam int clock_resync  = 6;

  // pins driven from the case
  localparam int pin_rst_n         = 0;
  localparam int pin_s_axi_aresetn = 1;
  localparam int pin_rst_sym_n     = 2;
  localparam int pin_test_mode     = 3;
  localparam int pin_scan_en       = 4;

  // ports
  logic        clk_core      = 1'b0;
  logic        rst_n         = 1'b0;
  logic [31:0] tdc_ts        = '0;
  logic        tdc_valid     = 1'b0;
  logic [3:0]  tdc_drop      = '0;
  wire  [95:0] sym_data;
  wire  [3:0]  sym_valid;
  wire         sym_clk_out;
  logic        rst_sym_n     = 1'b1;
  logic [13:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [13:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic        s_axi_aresetn = 1'b1;
  wire         cfg_clk_out;
  logic        scan_clk      = 1'b0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  gaggenau_trk dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .tdc_ts        (tdc_ts),
    .tdc_valid     (tdc_valid),
    .tdc_drop      (tdc_drop),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .sym_clk_out   (sym_clk_out),
    .rst_sym_n     (rst_sym_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_aresetn (s_axi_aresetn),
    .cfg_clk_out   (cfg_clk_out),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case contents
  typedef struct {
    int          cycle;
    bit          photon;
    logic [31:0] ts;
    logic [3:0]  drop;
    byte         verdict;
  } input_line_t;

  typedef struct {
    int         cycle;
    int         pin;
    logic       level;
  } pin_line_t;

  typedef struct {
    int          cycle;
    int          line;
    bit          write;
    logic [13:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    int          delay;
    bit          beside;
    bit          scan;
  } axi_line_t;

  typedef struct {
    int          cycle;
    logic [31:0] value;
  } fill_line_t;

  typedef struct {
    int          cycle;
    int          block;
    int          final_index;
    int          checked;
    int          mismatched;
    int          latest_miss;
    int          last_delta;
  } last_pilot_t;

  typedef struct {
    int          cycle;
    int          block;
    logic [31:0] epoch;
    logic [27:0] inverse;
    bit          has_end;
    logic [31:0] block_end;
    bit          used;
  } final_mark_t;

  typedef struct {
    int          cycle;
    logic [3:0]  valid;
    logic [95:0] data;
  } expect_line_t;

  typedef struct {
    int          cycle;
    logic [31:0] ts;
  } pending_t;

  input_line_t  inputs[$];
  pin_line_t    pins[$];
  axi_line_t    axi_ops[$];
  fill_line_t   fills[$];
  last_pilot_t  last_pilots[$];
  final_mark_t  finals[$];
  expect_line_t outputs[$];
  string        figure_names[$];
  string        figure_values[$];
  int           end_cycle   = -1;
  int           other_marks = 0;
  bit           cycles_decimal = 1'b0;

  // run options
  string test_name = "smoke";
  string case_dir  = "tests/cases";
  real   period_ns = 11.111;
  real   high_ns   = 5.555;
  real   low_ns    = 5.556;
  real   drive_ns  = 1.111;
  bit    setup_done = 1'b0;

  // timing of the clocks
  int  edge_count     = -1;
  real core_rise_time = 0.0;
  int  cfg_rise_edge  = -1;
  int  sym_rise_edge  = -1;
  real cfg_rise_time  = 0.0;
  real sym_rise_time  = 0.0;
  int  cfg_pulses     = 0;
  int  sym_pulses     = 0;

  // clock monitor, with rst_n as the first synchronizer stage samples it
  int   clock_state    = clock_unknown;
  int   release_edge   = -1;
  int   assert_edge    = -1;
  int   first_edge     = -1;
  logic rst_n_at_edge  = 1'b0;
  logic rst_n_before   = 1'b1;

  // outputs and photons in flight
  pending_t pending[$];
  int  next_output      = 0;
  int  output_photons   = 0;
  int  discarded        = 0;
  logic [3:0]  last_valid = '0;
  logic [95:0] last_data  = '0;
  int  last_pilot_cursor = -1;

  // stim counts since the last rst_n release
  int  count_data    = 0;
  int  count_pilot   = 0;
  int  count_dropped = 0;
  int  count_tdc     = 0;
  int  first_accept  = -1;
  int  last_accept   = -1;
  int  photons_total = 0;

  // register shadows and the copy taken when tracking starts
  logic [31:0] control_shadow = 32'h0000_4000;
  int          tracked_hyp    = 0;
  int          tracked_len    = 64;
  int          tracking_starts = 0;
  int          tracking_start_cycle = 0;

  // AXI master
  int  next_input       = 0;
  int  next_pin         = 0;
  int  axi_done         = 0;
  int  late_starts      = 0;
  bit  in_reset         = 1'b0;
  bit  write_pending    = 1'b0;
  bit  read_pending     = 1'b0;
  logic        awready_early = 1'b0;
  logic        wready_early  = 1'b0;
  logic        bvalid_early  = 1'b0;
  logic [1:0]  bresp_early   = '0;
  logic        arready_early = 1'b0;
  logic        rvalid_early  = 1'b0;
  logic [1:0]  rresp_early   = '0;
  logic [31:0] rdata_early   = '0;
  bit          b_stalled     = 1'b0;
  bit          r_stalled     = 1'b0;
  logic [1:0]  bresp_held    = '0;
  logic [1:0]  rresp_held    = '0;
  logic [31:0] rdata_held    = '0;
  bit          aresetn_before = 1'b1;

  // AXI response timing, in clk_cfg edges from the handshake to the response
  localparam int register_write_edges = 0;
  localparam int register_read_edges  = 1;
  localparam int memory_first_edges   = 2;
  localparam int memory_last_edges    = 4;
  localparam int memory_behind_write  = 5;
  int          disturbed_cycle  = -100;
  int          register_timed   = 0;
  int          memory_timed     = 0;
  int          memory_fastest   = 1000;
  int          memory_slowest   = -1;
  int          untimed          = 0;
  int          behind_timed     = 0;
  int          behind_fastest   = 1000;
  int          behind_slowest   = -1;

  // test mode: accesses made on scan_clk and SRAM selects seen meanwhile
  localparam int fill_histogram_bits = 9;
  int          next_fill        = 0;
  int          test_windows     = 0;
  int          test_start_cycle = -1;
  int          test_selects     = 0;
  int          scan_accesses    = 0;
  int unsigned selects_before   = 0;
  logic        scan_awready     = 1'b0;
  logic        scan_wready      = 1'b0;
  logic        scan_bvalid      = 1'b0;
  logic [1:0]  scan_bresp       = '0;
  logic        scan_arready     = 1'b0;
  logic        scan_rvalid      = 1'b0;
  logic [1:0]  scan_rresp       = '0;
  logic [31:0] scan_rdata       = '0;

  int errors       = 0;
  int max_messages = 25;

  task automatic fail(string message);
    errors++;
    if (errors <= max_messages)
      $display("ERROR at cycle %0d: %s", edge_count, message);
    else if (errors == max_messages + 1)
      $display("ERROR: further errors are counted but not shown");
  endtask

  function automatic bit good_valid(logic [3:0] valid);
    return valid === 4'b0000 || valid === 4'b0001 || valid === 4'b0011 ||
           valid === 4'b0111 || valid === 4'b1111;
  endfunction

  function automatic int lane_count(logic [3:0] valid);
    return $countones(valid);
  endfunction

  // Map a timestamp as the interface defines it
  function automatic logic [23:0] map_tags(logic [31:0] ts, logic [31:0] epoch,
                                           logic [27:0] inverse);
    logic [31:0] difference;
    logic [63:0] position;
    difference = ts - epoch;
    position   = {32'b0, difference} * {36'b0, inverse};
    return position[51:28];
  endfunction

  function automatic string tags_text(logic [23:0] tags);
    return $sformatf("symbol %03h slot %02h subslot %01h", tags[23:12], tags[11:4], tags[3:0]);
  endfunction

  // Case files

  // Split a line at blanks
  function automatic int split_words(string line, ref string words[$]);
    string word;
    byte   letter;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      letter = line[i];
      if (letter == 8'h20 || letter == 8'h09 || letter == 8'h0a || letter == 8'h0d) begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(letter)};
      end
    end
    if (word.len() > 0) words.push_back(word);
    return words.size();
  endfunction

  // Read a hex number without prefix
  function automatic bit hex_word(string word, output logic [95:0] value);
    byte letter;
    value = '0;
    if (word.len() == 0 || word.len() > 24) return 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      letter = word[i];
      if (letter >= "0" && letter <= "9") value = {value[91:0], 4'(int'(letter) - 48)};
      else if (letter >= "a" && letter <= "f") value = {value[91:0], 4'(int'(letter) - 87)};
      else if (letter >= "A" && letter <= "F") value = {value[91:0], 4'(int'(letter) - 55)};
      else return 1'b0;
    end
    return 1'b1;
  endfunction

  // Read a decimal number
  function automatic bit decimal_word(string word, output logic [95:0] value);
    byte letter;
    value = '0;
    if (word.len() == 0 || word.len() > 12) return 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      letter = word[i];
      if (letter < "0" || letter > "9") return 1'b0;
      value = value * 10 + 96'(int'(letter) - 48);
    end
    return 1'b1;
  endfunction

  // Read a signed decimal number
  function automatic bit signed_word(string word, output int number);
    logic [95:0] value;
    bit          negative;
    negative = word.len() > 1 && word[0] == "-";
    number   = 0;
    if (!decimal_word(negative ? word.substr(1, word.len() - 1) : word, value) ||
        value > 96'(axi_timeout))
      return 1'b0;
    number = negative ? -int'(value) : int'(value);
    return 1'b1;
  endfunction

  function automatic bit cycle_word(string word, output int cycle);
    logic [95:0] value;
    bit          ok;
    ok    = cycles_decimal ? decimal_word(word, value) : hex_word(word, value);
    cycle = int'(value);
    return ok && value < 96'h7fff_ffff;
  endfunction

  // Load the lines that are not comments
  task automatic load_lines(string path, ref string lines[$], ref int numbers[$]);
    int    file;
    int    line_number;
    string line;
    string words[$];
    lines.delete();
    numbers.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      if (split_words(line, words) == 0 || words[0][0] == 8'h23) continue;
      lines.push_back(line);
      numbers.push_back(line_number);
    end
    $fclose(file);
  endtask

  // The case format gives cycles in hex. A long case whose cycle fields never
  // hold a letter was written in decimal, so it is read that way with a note.
  function automatic bit decimal_cycles(ref string lines[$]);
    string words[$];
    byte   letter;
    if (lines.size() < 50) return 1'b0;
    foreach (lines[i]) begin
      void'(split_words(lines[i], words));
      for (int j = 0; j < words[0].len(); j++) begin
        letter = words[0][j];
        if ((letter >= "a" && letter <= "f") || (letter >= "A" && letter <= "F")) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic read_stim(string path, ref string lines[$], ref int numbers[$]);
    int    line_number;
    int    cycle;
    int    last_cycle;
    bit    ok;
    string kind;
    string words[$];
    logic [95:0] values[7];

    last_cycle = 0;
    foreach (lines[index]) begin
      line_number = numbers[index];
      void'(split_words(lines[index], words));
      if (words.size() < 2) begin
        fail($sformatf("%s line %0d cannot be read", path, line_number));
        continue;
      end
      kind = words[1];
      ok   = cycle_word(words[0], cycle);
      foreach (words[i]) begin
        if (i >= 2 && i < 7 && !(kind == "ph" && i == 4) && !(kind == "pin" && i == 2) &&
            !(kind == "mark" && i == 2) && !(kind == "wr" && i == 6) &&
            !(kind == "rd" && i == 5) && !(kind == "scan" && i == 2) && !(kind == "fill" && i == 2))
          ok = ok & hex_word(words[i], values[i]);
      end
      if (!ok) begin
        fail($sformatf("%s line %0d: a number cannot be read", path, line_number));
        continue;
      end
      if (cycle < last_cycle)
        fail($sformatf("%s line %0d goes back in time", path, line_number));
      last_cycle = cycle;

      if (kind == "ph") begin
        input_line_t item;
        if (words.size() != 5 || !(words[4] == "d" || words[4] == "p" || words[4] == "x")) begin
          fail($sformatf("%s line %0d: bad photon line", path, line_number));
          continue;
        end
        if (inputs.size() > 0 && inputs[$].cycle == cycle)
          fail($sformatf("%s line %0d: second input line in cycle %0d", path, line_number, cycle));
        item.cycle   = cycle;
        item.photon  = 1'b1;
        item.ts      = values[2][31:0];
        item.drop    = values[3][3:0];
        item.verdict = words[4][0];
        inputs.push_back(item);
        photons_total++;
      end else if (kind == "dr") begin
        input_line_t item;
        if (words.size() != 3) begin
          fail($sformatf("%s line %0d: bad drop line", path, line_number));
          continue;
        end
        if (inputs.size() > 0 && inputs[$].cycle == cycle)
          fail($sformatf("%s line %0d: second input line in cycle %0d", path, line_number, cycle));
        item.cycle   = cycle;
        item.photon  = 1'b0;
        item.ts      = '0;
        item.drop    = values[2][3:0];
        item.verdict = 8'h20;
        inputs.push_back(item);
      end else if (kind == "pin") begin
        pin_line_t item;
        item.cycle = cycle;
        item.pin   = -1;
        if (words.size() == 4) begin
          item.level = values[3][0];
          if (words[2] == "rst_n") item.pin = pin_rst_n;
          else if (words[2] == "s_axi_aresetn") item.pin = pin_s_axi_aresetn;
          else if (words[2] == "rst_sym_n") item.pin = pin_rst_sym_n;
          else if (words[2] == "test_mode") item.pin = pin_test_mode;
          else if (words[2] == "scan_en") item.pin = pin_scan_en;
        end
        if (item.pin < 0 || values[3] > 1) begin
          fail($sformatf("%s line %0d: bad pin line", path, line_number));
          continue;
        end
        pins.push_back(item);
      end else if (kind == "wr" || kind == "rd") begin
        axi_line_t item;
        item.delay  = 0;
        item.scan   = 1'b0;
        item.beside = kind == "rd" && words.size() == 6 && words[5] == "with";
        if (kind == "wr" ? (words.size() != 6 && words.size() != 7) :
            (words.size() != 5 && !item.beside)) begin
          fail($sformatf("%s line %0d: bad AXI line", path, line_number));
          continue;
        end
        if (item.beside && (axi_ops.size() == 0 || !axi_ops[$].write || axi_ops[$].scan ||
                            axi_ops[$].cycle != cycle)) begin
          fail($sformatf("%s line %0d: a read with a write follows no write of its cycle",
                         path, line_number));
          continue;
        end
        if (words.size() == 7 && !signed_word(words[6], item.delay)) begin
          fail($sformatf("%s line %0d: bad W delay", path, line_number));
          continue;
        end
        item.cycle    = cycle;
        item.line     = line_number;
        item.write    = kind == "wr";
        item.address  = values[2][13:0];
        item.data     = values[3][31:0];
        item.strobe   = item.write ? values[4][3:0] : 4'h0;
        item.response = item.write ? values[5][1:0] : values[4][1:0];
        axi_ops.push_back(item);
      end else if (kind == "scan") begin
        axi_line_t item;
        if (!(words.size() == 4 && words[2] == "rd") && !(words.size() == 5 && words[2] == "wr")) begin
          fail($sformatf("%s line %0d: bad scan line", path, line_number));
          continue;
        end
        item.cycle    = cycle;
        item.line     = line_number;
        item.write    = words[2] == "wr";
        item.address  = values[3][13:0];
        item.data     = item.write ? values[4][31:0] : 32'h0;
        item.strobe   = 4'hf;
        item.response = 2'b00;
        item.delay    = 0;
        item.beside   = 1'b0;
        item.scan     = 1'b1;
        axi_ops.push_back(item);
      end else if (kind == "fill") begin
        fill_line_t item;
        if (words.size() != 4 || words[2] != "hist") begin
          fail($sformatf("%s line %0d: bad fill line", path, line_number));
          continue;
        end
        item.cycle = cycle;
        item.value = values[3][31:0];
        fills.push_back(item);
      end else if (kind == "mark") begin
        if (words.size() == 4 && words[2] == "lastpilot") begin
          last_pilot_t item;
          item.cycle       = cycle;
          item.block       = int'(values[3]);
          item.final_index = -1;
          item.checked     = 0;
          item.mismatched  = 0;
          item.latest_miss = -1;
          item.last_delta  = -1;
          last_pilots.push_back(item);
        end else if ((words.size() == 6 || words.size() == 7) && words[2] == "final") begin
          final_mark_t item;
          item.cycle    = cycle;
          item.block    = int'(values[3]);
          item.epoch    = values[4][31:0];
          item.inverse  = values[5][27:0];
          item.has_end  = words.size() == 7;
          item.block_end = words.size() == 7 ? values[6][31:0] : 32'h0;
          item.used     = 1'b0;
          finals.push_back(item);
        end else if (words.size() < 3 || words[2] == "lastpilot" || words[2] == "final") begin
          fail($sformatf("%s line %0d: bad mark line", path, line_number));
        end else begin
          other_marks++;
        end
      end else if (kind == "end") begin
        end_cycle = cycle;
      end else begin
        fail($sformatf("%s line %0d: unknown line kind %s", path, line_number, kind));
      end
    end
  endtask

  task automatic read_expect(string path, ref string lines[$], ref int numbers[$]);
    int    line_number;
    int    cycle;
    int    last_cycle;
    string words[$];
    logic [95:0] valid;
    logic [95:0] data;

    last_cycle = -1;
    foreach (lines[index]) begin
      line_number = numbers[index];
      void'(split_words(lines[index], words));
      if (words.size() == 4 && words[1] == "out") begin
        expect_line_t item;
        if (!cycle_word(words[0], cycle) || !hex_word(words[2], valid) ||
            !hex_word(words[3], data) || cycle <= last_cycle || valid > 15) begin
          fail($sformatf("%s line %0d: bad output line", path, line_number));
          continue;
        end
        last_cycle = cycle;
        item.cycle = cycle;
        item.valid = valid[3:0];
        item.data  = data;
        outputs.push_back(item);
      end else if (words.size() == 4 && words[1] == "fig") begin
        figure_names.push_back(words[2]);
        figure_values.push_back(words[3]);
      end else begin
        fail($sformatf("%s line %0d cannot be read", path, line_number));
      end
    end
  endtask

  // Pair each last pilot mark with the final values of its block
  task automatic pair_marks();
    foreach (last_pilots[i]) begin
      foreach (finals[j]) begin
        if (!finals[j].used && finals[j].block == last_pilots[i].block &&
            finals[j].cycle >= last_pilots[i].cycle) begin
          finals[j].used = 1'b1;
          last_pilots[i].final_index = j;
          break;
        end
      end
    end

    // pair final marks written before their last pilot mark
    foreach (last_pilots[i]) begin
      if (last_pilots[i].final_index >= 0) continue;
      foreach (finals[j]) begin
        if (!finals[j].used && finals[j].block == last_pilots[i].block) begin
          finals[j].used = 1'b1;
          last_pilots[i].final_index = j;
          break;
        end
      end
    end
  endtask

  // Clocks

  initial begin
    wait (setup_done);
    forever begin
      #(low_ns);
      core_rise_time = $realtime;
      edge_count     = edge_count + 1;
      rst_n_at_edge  = rst_n;
      clk_core       = 1'b1;
      #(high_ns);
      clk_core       = 1'b0;
    end
  end

  // Run the shift clock at its own period
  initial begin
    forever #20.0 scan_clk = ~scan_clk;
  end

  // Inputs and pins

  task automatic note_release(int cycle);
    count_data    = 0;
    count_pilot   = 0;
    count_dropped = 0;
    count_tdc     = 0;
    first_accept  = -1;
    last_accept   = -1;
    $display("cycle %0d: rst_n released", cycle);
  endtask

  // Every SRAM must stay deselected while test_mode is 1. The SRAM models
  // count their port selects, so the count must not move in that time.
  task automatic enter_test_mode(int cycle);
    test_windows++;
    test_start_cycle = cycle;
    selects_before   = trk_sram_backdoor::selects;
    $display("cycle %0d: test_mode set, SRAM selects counted from here", cycle);
  endtask

  task automatic leave_test_mode(int cycle);
    int unsigned selects;
    selects      = trk_sram_backdoor::selects - selects_before;
    test_selects = test_selects + int'(selects);
    $display("cycle %0d: test_mode clear after %0d cycles, %0d SRAM selects meanwhile",
             cycle, cycle - test_start_cycle, selects);
    if (selects != 0)
      fail($sformatf("SRAMs selected %0d times while test_mode was 1", selects));
  endtask

  // Fill every histogram word through the SRAM models
  task automatic apply_fills(int cycle);
    while (next_fill < fills.size() && fills[next_fill].cycle <= cycle) begin
      trk_sram_backdoor::fill_bits   = fill_histogram_bits;
      trk_sram_backdoor::fill_value  = fills[next_fill].value;
      trk_sram_backdoor::fill_serial = trk_sram_backdoor::fill_serial + 1;
      $display("cycle %0d: every histogram bin filled with %0d", cycle, fills[next_fill].value);
      next_fill++;
    end
  endtask

  task automatic apply_cycle(int cycle);
    tdc_valid = 1'b0;
    tdc_drop  = '0;
    tdc_ts    = '0;

    // apply pins first, so that a release restarts the counts
    while (next_pin < pins.size() && pins[next_pin].cycle <= cycle) begin
      pin_line_t item;
      item = pins[next_pin];
      next_pin++;
      case (item.pin)
        pin_rst_n: begin
          if (item.level && !rst_n) begin
            note_release(cycle);
          end else if (!item.level && rst_n) begin
            control_shadow = 32'h0000_4000;
            $display("cycle %0d: rst_n asserted", cycle);
          end
          rst_n = item.level;
        end
        pin_s_axi_aresetn: begin
          if (!item.level) control_shadow = 32'h0000_4000;
          if (item.level != s_axi_aresetn)
            $display("cycle %0d: s_axi_aresetn %0d", cycle, item.level);
          s_axi_aresetn = item.level;
        end
        pin_rst_sym_n: begin
          if (item.level != rst_sym_n)
            $display("cycle %0d: rst_sym_n %0d", cycle, item.level);
          rst_sym_n = item.level;
        end
        pin_test_mode: begin
          if (item.level && !test_mode) enter_test_mode(cycle);
          else if (!item.level && test_mode) leave_test_mode(cycle);
          test_mode = item.level;
        end
        default:       scan_en = item.level;
      endcase
      if (test_mode || scan_en) begin
        if (clock_state != clock_paused)
          $display("cycle %0d: test_mode or scan_en set, clock and output checks paused", cycle);
        clock_state = clock_paused;
      end
    end
    if (!rst_n || !s_axi_aresetn || test_mode || scan_en)
      disturbed_cycle = cycle;
    apply_fills(cycle);

    while (next_input < inputs.size() && inputs[next_input].cycle <= cycle) begin
      input_line_t item;
      item = inputs[next_input];
      next_input++;
      if (item.cycle < cycle) continue;
      tdc_drop  = item.drop;
      count_tdc = count_tdc + int'(item.drop);
      if (item.photon) begin
        tdc_valid = 1'b1;
        tdc_ts    = item.ts;
        case (item.verdict)
          8'h64: begin
            pending_t photon;
            photon.cycle = cycle;
            photon.ts    = item.ts;
            pending.push_back(photon);
            count_data++;
          end
          8'h70:   count_pilot++;
          default: count_dropped++;
        endcase
        if (item.verdict != 8'h78) begin
          if (first_accept < 0) first_accept = cycle;
          last_accept = cycle;
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    #(drive_ns);
    apply_cycle(edge_count + 1);
  end

  // Divided clocks

  always @(posedge cfg_clk_out) begin
    if (clock_state != clock_unknown && clock_state != clock_paused) begin
      if ($realtime - core_rise_time > 0.001 || edge_count < 0)
        fail($sformatf("cfg_clk_out rises at %0.3f ns, not with a clk_core rising edge", $realtime));
    end
    cfg_rise_edge = edge_count;
    cfg_rise_time = $realtime;
  end

  always @(posedge sym_clk_out) begin
    if (clock_state != clock_unknown && clock_state != clock_paused) begin
      if ($realtime - core_rise_time > 0.001 || edge_count < 0)
        fail($sformatf("sym_clk_out rises at %0.3f ns, not with a clk_core rising edge", $realtime));
    end
    sym_rise_edge = edge_count;
    sym_rise_time = $realtime;
  end

  always @(negedge cfg_clk_out) begin
    if (clock_state != clock_unknown && clock_state != clock_paused) begin
      cfg_pulses++;
      if ($realtime - cfg_rise_time - high_ns > 0.002 || high_ns - ($realtime - cfg_rise_time) > 0.002)
        fail($sformatf("cfg_clk_out pulse of %0.3f ns, clk_core is high for %0.3f ns",
                       $realtime - cfg_rise_time, high_ns));
    end
  end

  always @(negedge sym_clk_out) begin
    if (clock_state != clock_unknown && clock_state != clock_paused) begin
      sym_pulses++;
      if ($realtime - sym_rise_time - high_ns > 0.002 || high_ns - ($realtime - sym_rise_time) > 0.002)
        fail($sformatf("sym_clk_out pulse of %0.3f ns, clk_core is high for %0.3f ns",
                       $realtime - sym_rise_time, high_ns));
    end
  end

  // Photons in flight at a reset are lost and the counters restart
  task automatic discard_in_flight();
    discarded  = discarded + pending.size();
    if (pending.size() > 0)
      $display("cycle %0d: %0d data photons in flight discarded by the reset",
               edge_count, pending.size());
    pending.delete();
    output_photons = 0;
  endtask

  // Follow rst_n as the first synchronizer stage samples it. A new assertion
  // keeps the schedule of the release before it, even where the divided clocks
  // have not restarted yet, because they may still pulse up to edge a + 3.
  task automatic follow_rst_n(int cycle);
    if (rst_n_at_edge === rst_n_before) return;
    rst_n_before = rst_n_at_edge;
    if (rst_n_at_edge) begin
      if (assert_edge >= 0 && cycle - assert_edge < rst_n_low_cycles)
        fail($sformatf("rst_n is low for %0d cycles, fewer than %0d", cycle - assert_edge,
                       rst_n_low_cycles));
      release_edge = cycle;
      first_edge   = cycle + first_pulse_after_release;
      if (clock_state != clock_unknown && clock_state != clock_paused)
        clock_state = clock_start;
    end else begin
      assert_edge = cycle;
      if (clock_state == clock_run || clock_state == clock_start || clock_state == clock_resync)
        clock_state = clock_stop;
    end
  endtask

  task automatic check_clocks(int cycle, bit cfg_rose, bit sym_rose);
    bit cfg_due;
    bit sym_due;
    cfg_due = first_edge >= 0 && cycle >= first_edge && ((cycle - first_edge) % 2) == 0;
    sym_due = first_edge >= 0 && cycle >= first_edge && ((cycle - first_edge) % 4) == 0;

    // enter reset after the last pulse allowed
    if (clock_state == clock_stop && cycle > assert_edge + last_pulse_after_assert) begin
      clock_state = clock_reset;
      discard_in_flight();
    end

    case (clock_state)
      clock_reset: begin
        if (cfg_rose || sym_rose)
          fail("divided clock pulse while the block is in reset");
      end
      clock_start: begin
        if (cycle < first_edge && (cfg_rose || sym_rose))
          fail($sformatf("divided clock pulse %0d cycles after the rst_n release, before the first due at %0d",
                         cycle - release_edge, first_pulse_after_release));
        if (cycle == first_edge) begin
          if (!cfg_rose || !sym_rose)
            fail($sformatf("cfg_clk_out and sym_clk_out do not both start %0d cycles after the rst_n release",
                           first_pulse_after_release));
          clock_state = clock_run;
          $display("cycle %0d: divided clocks started, %0d cycles after the rst_n release",
                   cycle, cycle - release_edge);
        end
      end
      clock_run: begin
        if (cfg_rose && !cfg_due)
          fail($sformatf("cfg_clk_out pulses %0d cycles after its first pulse, off its schedule",
                         cycle - first_edge));
        if (!cfg_rose && cfg_due)
          fail($sformatf("cfg_clk_out misses a pulse %0d cycles after its first pulse",
                         cycle - first_edge));
        if (sym_rose && !sym_due)
          fail($sformatf("sym_clk_out pulses %0d cycles after its first pulse, off its schedule",
                         cycle - first_edge));
        if (!sym_rose && sym_due)
          fail($sformatf("sym_clk_out misses a pulse %0d cycles after its first pulse",
                         cycle - first_edge));
      end

      // pulses up to edge a + 3 are allowed, on the schedule of the last release
      clock_stop: begin
        if (first_edge >= 0 && cfg_rose && !cfg_due)
          fail($sformatf("cfg_clk_out pulses off its schedule %0d cycles after rst_n assertion",
                         cycle - assert_edge));
        if (first_edge >= 0 && sym_rose && !sym_due)
          fail($sformatf("sym_clk_out pulses off its schedule %0d cycles after rst_n assertion",
                         cycle - assert_edge));
      end
      clock_resync: begin
        if (sym_rose) begin
          if (!cfg_rose)
            fail("sym_clk_out pulses without cfg_clk_out");
          first_edge  = cycle;
          clock_state = clock_run;
        end
      end
      default: ;
    endcase
  endtask

  // Outputs

  // Frames from the epoch to a time, above the symbol field
  function automatic logic [7:0] frames_after(logic [31:0] ts, logic [31:0] epoch,
                                              logic [27:0] inverse);
    logic [31:0] difference;
    logic [63:0] position;
    difference = ts - epoch;
    position   = {32'b0, difference} * {36'b0, inverse};
    return position[59:52];
  endfunction

  // A re-based block 0 adds one frame to the epoch at its commit, which can
  // move a tag by a sub-slot against the provisional epoch used before the
  // commit. Either epoch is taken there, with the frame length from the inverse.
  function automatic bit carries_final(logic [31:0] ts, logic [23:0] tags, int index, bit rebased);
    logic [27:0] inverse;
    logic [63:0] frame;
    inverse = finals[index].inverse;
    if (tags === map_tags(ts, finals[index].epoch, inverse)) return 1'b1;
    if (!rebased || inverse == 0) return 1'b0;
    frame = (64'd1 << 52) / {36'b0, inverse};
    for (int step = -2; step <= 2; step++)
      if (tags === map_tags(ts, finals[index].epoch + frame[31:0] + step, inverse)) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_latency(pending_t photon, logic [23:0] tags);
    int delta;
    int index;
    int block;
    bit rebased;
    logic [27:0] inverse;
    logic [23:0] expected;
    logic [23:0] region;

    while (last_pilot_cursor + 1 < last_pilots.size() &&
           last_pilots[last_pilot_cursor + 1].cycle < photon.cycle)
      last_pilot_cursor++;
    if (last_pilot_cursor < 0) return;
    if (last_pilots[last_pilot_cursor].cycle < tracking_start_cycle) return;
    index = last_pilots[last_pilot_cursor].final_index;
    if (index < 0) return;

    // keep photons past the block end and before the next block
    inverse  = finals[index].inverse;
    expected = map_tags(photon.ts, finals[index].epoch, inverse);
    rebased  = 1'b0;
    if (finals[index].has_end) begin
      if (photon.ts - finals[index].block_end >= 32'h8000_0000) return;
      region = map_tags(finals[index].block_end, finals[index].epoch, inverse);
      block  = int'(region[23:20]);

      // Only a block 0 that is not the first after tracking starts is re-based.
      // Its end lies one frame past the epoch that it closes with.
      rebased = block == 0 && frames_after(finals[index].block_end, finals[index].epoch, inverse) == 8'd1;
    end else begin
      block = last_pilots[last_pilot_cursor].block % 16;
      if (int'(expected[19:12]) < tracked_len) return;
    end
    if (int'(expected[23:20]) != block) return;

    delta = photon.cycle - last_pilots[last_pilot_cursor].cycle;
    last_pilots[last_pilot_cursor].checked++;
    last_pilots[last_pilot_cursor].last_delta = delta;
    if (!carries_final(photon.ts, tags, index, rebased)) begin
      last_pilots[last_pilot_cursor].mismatched++;
      last_pilots[last_pilot_cursor].latest_miss = delta;
    end
  endtask

  task automatic check_outputs(int cycle, bit sym_rose);
    bit active;
    active = clock_state == clock_run || clock_state == clock_stop ||
             clock_state == clock_start || clock_state == clock_resync;

    if (clock_state == clock_reset) begin
      if (sym_valid !== 4'b0000)
        fail($sformatf("sym_valid is %b while the block is in reset", sym_valid));
    end else if (active && !good_valid(sym_valid)) begin
      fail($sformatf("sym_valid is %b", sym_valid));
    end

    if (active && !sym_rose && sym_valid !== last_valid)
      fail("sym_valid changes between clk_sym edges");
    if (active && !sym_rose) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (last_valid[lane] && sym_valid[lane] &&
            sym_data[24*lane +: 24] !== last_data[24*lane +: 24])
          fail($sformatf("sym_data lane %0d changes between clk_sym edges", lane));
      end
    end

    if (active && sym_rose) begin

      // flag expected outputs that fell between edges
      while (next_output < outputs.size() && outputs[next_output].cycle < cycle) begin
        fail($sformatf("expected output in cycle %0d, where there is no clk_sym edge",
                       outputs[next_output].cycle));
        next_output++;
      end

      // compare with the model
      if (next_output < outputs.size() && outputs[next_output].cycle == cycle) begin
        expect_line_t item;
        item = outputs[next_output];
        next_output++;
        if (sym_valid !== item.valid) begin
          fail($sformatf("sym_valid %b, expected %b", sym_valid, item.valid));
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            if (item.valid[lane] && sym_data[24*lane +: 24] !== item.data[24*lane +: 24])
              fail($sformatf("lane %0d carries %s, expected %s", lane,
                             tags_text(sym_data[24*lane +: 24]),
                             tags_text(item.data[24*lane +: 24])));
          end
        end
      end else if (sym_valid !== 4'b0000) begin
        fail($sformatf("sym_valid %b where no output is expected", sym_valid));
      end

      // match the lanes to the data photons presented
      if (good_valid(sym_valid)) begin
        for (int lane = 0; lane < lane_count(sym_valid); lane++) begin
          pending_t photon;
          if (pending.size() == 0) begin
            fail($sformatf("lane %0d holds a photon that was never accepted as data", lane));
            break;
          end
          photon = pending.pop_front();
          output_photons++;
          if (cycle - photon.cycle < 10 || cycle - photon.cycle > 13)
            fail($sformatf("data photon sampled in cycle %0d is output %0d cycles later, not 10 to 13",
                           photon.cycle, cycle - photon.cycle));
          check_latency(photon, sym_data[24*lane +: 24]);
        end
      end
    end

    // flag data photons that are overdue
    if (clock_state == clock_run) begin
      while (pending.size() > 0 && pending[0].cycle + 13 < cycle) begin
        fail($sformatf("data photon sampled in cycle %0d (ts %08h) was not output",
                       pending[0].cycle, pending[0].ts));
        void'(pending.pop_front());
      end
    end

    last_valid = sym_valid;
    last_data  = sym_data;
  endtask

  always @(negedge clk_core) begin
    bit cfg_rose;
    bit sym_rose;

    // AXI outputs as they are just before the next rising edge
    awready_early = s_axi_awready;
    wready_early  = s_axi_wready;
    bvalid_early  = s_axi_bvalid;
    bresp_early   = s_axi_bresp;
    arready_early = s_axi_arready;
    rvalid_early  = s_axi_rvalid;
    rresp_early   = s_axi_rresp;
    rdata_early   = s_axi_rdata;

    // judge nothing before the reset has acted
    follow_rst_n(edge_count);
    if (clock_state == clock_unknown && edge_count >= 6) begin
      if (!rst_n_at_edge)
        clock_state = edge_count > assert_edge + last_pulse_after_assert ? clock_reset : clock_stop;
      else if (first_edge < 0)
        clock_state = clock_resync;
      else
        clock_state = edge_count <= first_edge ? clock_start : clock_run;
      if (test_mode || scan_en) clock_state = clock_paused;
    end
    if (clock_state == clock_paused && !test_mode && !scan_en) begin
      clock_state = clock_resync;
      first_edge  = -1;
      $display("cycle %0d: test_mode and scan_en clear, checks resume at the next clk_sym edge",
               edge_count);
    end

    if (clock_state != clock_unknown && clock_state != clock_paused) begin
      if ($isunknown({cfg_clk_out, sym_clk_out}))
        fail("divided clock output is unknown");
      cfg_rose = cfg_rise_edge == edge_count;
      sym_rose = sym_rise_edge == edge_count;
      check_clocks(edge_count, cfg_rose, sym_rose);
      check_outputs(edge_count, sym_rose);
    end
  end

  // AXI protocol

  always @(posedge cfg_clk_out) begin
    if (clock_state != clock_unknown && clock_state != clock_paused) begin
      if (s_axi_aresetn && aresetn_before) begin
        if ($isunknown({awready_early, wready_early, bvalid_early, arready_early, rvalid_early}))
          fail("AXI handshake output is unknown");
        if (b_stalled && (bvalid_early !== 1'b1 || bresp_early !== bresp_held))
          fail("write response changes while bvalid is 1 and bready is 0");
        if (r_stalled && (rvalid_early !== 1'b1 || rresp_early !== rresp_held ||
                          rdata_early !== rdata_held))
          fail("read response changes while rvalid is 1 and rready is 0");
        if (bvalid_early === 1'b1 && !write_pending)
          fail("bvalid without an outstanding write");
        if (rvalid_early === 1'b1 && !read_pending)
          fail("rvalid without an outstanding read");
      end
      b_stalled      = bvalid_early === 1'b1 && !s_axi_bready;
      r_stalled      = rvalid_early === 1'b1 && !s_axi_rready;
      bresp_held     = bresp_early;
      rresp_held     = rresp_early;
      rdata_held     = rdata_early;
      aresetn_before = s_axi_aresetn;
    end
  end

  // No handshake is taken at an edge that sees s_axi_aresetn low, because the
  // slave is in reset there whatever its ready outputs show
  task automatic next_cfg_edge();
    do @(posedge cfg_clk_out);
    while (clock_state == clock_unknown || clock_state == clock_paused);
    in_reset = s_axi_aresetn !== 1'b1;
  endtask

  // Start at the first clk_cfg edge at or after the cycle and after the edge
  // that ended the previous operation
  task automatic start_edge(int cycle);
    do next_cfg_edge();
    while (edge_count < cycle);
    if (cycle >= 0 && edge_count > cycle + 1) begin
      late_starts++;
      fail($sformatf("AXI operation listed at cycle %0d starts at %0d, so the one before it was answered later than the model",
                     cycle, edge_count));
    end
    #(drive_ns);
  endtask

  // Memory accesses go through clk_core and answer later than registers.
  // A refused pilot-sequence write makes no access.
  function automatic bit memory_access(logic [13:0] address, bit write, logic [3:0] strobe,
                                       logic [1:0] response);
    if (address[1:0] != 2'b00) return 1'b0;
    if (address >= 14'h1000 && address <= 14'h1ffc)
      return !write || (strobe == 4'hf && response == 2'b00);
    if (address >= 14'h2000 && address <= 14'h23fc)
      return !write;
    return 1'b0;
  endfunction

  // Check the clk_cfg edge after the handshake from which a response is
  // presented. Leave it open where a reset or test pin acted from four cycles
  // before the handshake on, because the interface gives no edge there.
  task automatic check_response(string operation, bit memory, int handshake_cycle,
                                int presented, int least, bit behind = 1'b0);
    int most;
    if (disturbed_cycle >= handshake_cycle - 4) begin
      untimed++;
      return;
    end
    if (behind) begin
      least = memory_first_edges;
      most  = memory_behind_write;
      behind_timed++;
      if (presented < behind_fastest) behind_fastest = presented;
      if (presented > behind_slowest) behind_slowest = presented;
    end else if (memory) begin
      least = memory_first_edges;
      most  = memory_last_edges;
      memory_timed++;
      if (presented < memory_fastest) memory_fastest = presented;
      if (presented > memory_slowest) memory_slowest = presented;
    end else begin
      most = least;
      register_timed++;
    end
    if (presented < least || presented > most)
      fail($sformatf("%s presents its response %0d clk_cfg edges after the handshake, not %s",
                     operation, presented, least == most ? $sformatf("%0d", least) :
                     $sformatf("%0d to %0d", least, most)));
  endtask

  // A non-zero delay presents W that many clk_cfg edges after AW, or AW
  // after W when it is negative. Every edge counts, in reset or not.
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int cycle, input int delay,
                           input bit memory, output logic [1:0] response, output bit ok);
    bit address_done;
    bit data_done;
    bit both_before;
    int waited;
    int later_handshake;
    int first_cycle;

    start_edge(cycle);
    s_axi_awaddr  = address;
    s_axi_awvalid = delay >= 0;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_wvalid  = delay <= 0;
    s_axi_bready  = 1'b1;
    write_pending = 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response      = 2'b00;
    ok            = 1'b0;
    waited        = 0;
    later_handshake = -1;
    first_cycle   = -1;

    while (!ok && waited < axi_timeout) begin
      next_cfg_edge();
      waited++;
      both_before = address_done && data_done;
      if (in_reset) begin
        #(drive_ns);
        if (delay != 0 && waited == (delay > 0 ? delay : -delay)) begin
          if (delay > 0) s_axi_wvalid = 1'b1;
          else s_axi_awvalid = 1'b1;
        end
        continue;
      end
      if (s_axi_awvalid && awready_early === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && wready_early === 1'b1) data_done = 1'b1;
      if ((address_done || data_done) && first_cycle < 0) first_cycle = edge_count;
      if (address_done && data_done && !both_before) later_handshake = waited;
      if (bvalid_early === 1'b1) begin
        if (!both_before) begin
          fail($sformatf("write to %04h answered before both handshakes", address));
        end else begin
          check_response($sformatf("write to %04h", address), memory, first_cycle,
                         waited - 1 - later_handshake, register_write_edges);
        end
        ok       = 1'b1;
        response = bresp_early;
      end
      #(drive_ns);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (!ok && delay != 0 && waited == (delay > 0 ? delay : -delay)) begin
        if (delay > 0) s_axi_wvalid = 1'b1;
        else s_axi_awvalid = 1'b1;
      end
    end

    if (!ok)
      fail($sformatf("write to %04h not answered after %0d clk_cfg edges", address, axi_timeout));
    s_axi_awvalid   = 1'b0;
    s_axi_wvalid    = 1'b0;
    s_axi_bready    = 1'b0;
    write_pending   = 1'b0;
  endtask

  task automatic axi_read(input logic [13:0] address, input int cycle, input bit memory,
                          output logic [31:0] data, output logic [1:0] response,
                          output bit ok, input bit behind = 1'b0);
    bit address_done;
    bit address_before;
    int waited;
    int handshake;
    int handshake_cycle;

    start_edge(cycle);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    read_pending  = 1'b1;
    address_done  = 1'b0;
    data          = '0;
    response      = 2'b00;
    ok            = 1'b0;
    waited        = 0;
    handshake     = -1;
    handshake_cycle = -1;

    while (!ok && waited < axi_timeout) begin
      next_cfg_edge();
      waited++;
      address_before = address_done;
      if (in_reset) begin
        #(drive_ns);
        continue;
      end
      if (s_axi_arvalid && arready_early === 1'b1 && !address_done) begin
        address_done    = 1'b1;
        handshake       = waited;
        handshake_cycle = edge_count;
      end
      if (rvalid_early === 1'b1) begin
        if (!address_before) begin
          fail($sformatf("read of %04h answered before the address handshake", address));
        end else begin
          check_response($sformatf("read of %04h", address), memory, handshake_cycle,
                         waited - 1 - handshake, register_read_edges, behind);
        end
        ok       = 1'b1;
        data     = rdata_early;
        response = rresp_early;
      end
      #(drive_ns);
      if (address_done) s_axi_arvalid = 1'b0;
    end

    if (!ok)
      fail($sformatf("read of %04h not answered after %0d clk_cfg edges", address, axi_timeout));
    s_axi_arvalid   = 1'b0;
    s_axi_rready    = 1'b0;
    read_pending    = 1'b0;
  endtask

  // Follow the registers that the mapping uses
  task automatic note_write(logic [13:0] address, logic [31:0] data);
    int hyp;
    if (address == 14'h004) begin
      hyp = int'(data[6:4]);
      if (hyp >= hypotheses)
        $display("cycle %0d: track_hyp %0d is not built and is taken as 0", edge_count, hyp);
      if (data[0] && !control_shadow[0]) begin
        tracked_hyp    = hyp < hypotheses ? hyp : 0;
        tracked_len    = int'(data[14:8]) > 64 ? 64 : int'(data[14:8]);
        tracking_starts++;
        tracking_start_cycle = edge_count;
        $display("cycle %0d: tracking enabled, hypothesis %0d, pilot length %0d",
                 edge_count, tracked_hyp, tracked_len);
      end else if (!data[0] && control_shadow[0]) begin
        $display("cycle %0d: tracking disabled", edge_count);
      end
      control_shadow = data;
    end
  endtask

  task automatic check_write(axi_line_t item, logic [1:0] response, bit ok);
    if (ok && response !== item.response)
      fail($sformatf("stim line %0d: write to %04h got bresp %0d, expected %0d",
                     item.line, item.address, response, item.response));
    if (ok && response === 2'b00 && item.strobe == 4'hf)
      note_write(item.address, item.data);
  endtask

  task automatic check_read(axi_line_t item, logic [31:0] data, logic [1:0] response, bit ok);
    if (ok && response !== item.response)
      fail($sformatf("stim line %0d: read of %04h got rresp %0d, expected %0d",
                     item.line, item.address, response, item.response));
    if (ok && data !== item.data)
      fail($sformatf("stim line %0d: read of %04h returned %08h, expected %08h",
                     item.line, item.address, data, item.data));
  endtask

  // AXI handshake outputs just before each clk_cfg edge that scan_clk gives
  always @(negedge scan_clk) begin
    scan_awready = s_axi_awready;
    scan_wready  = s_axi_wready;
    scan_bvalid  = s_axi_bvalid;
    scan_bresp   = s_axi_bresp;
    scan_arready = s_axi_arready;
    scan_rvalid  = s_axi_rvalid;
    scan_rresp   = s_axi_rresp;
    scan_rdata   = s_axi_rdata;
  end

  // An access while test_mode is 1 runs on the divided scan clock. Only its
  // completion is checked, since the interface gives no data or timing there.
  task automatic scan_access(axi_line_t item);
    string operation;
    bit address_done;
    bit data_done;
    bit both_before;
    bit answered;
    int waited;

    operation = item.write ? "write" : "read";
    while (edge_count < item.cycle) @(posedge clk_core);
    if (!test_mode || scan_en) begin
      fail($sformatf("stim line %0d: access for test mode made with test_mode %0d and scan_en %0d",
                     item.line, test_mode, scan_en));
      return;
    end
    @(posedge cfg_clk_out);
    #(drive_ns);
    if (item.write) begin
      s_axi_awaddr  = item.address;
      s_axi_wdata   = item.data;
      s_axi_wstrb   = item.strobe;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      s_axi_bready  = 1'b1;
    end else begin
      s_axi_araddr  = item.address;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b1;
    end
    address_done = 1'b0;
    data_done    = !item.write;
    answered     = 1'b0;
    waited       = 0;

    while (!answered && waited < axi_timeout) begin
      @(posedge cfg_clk_out);
      waited++;
      both_before = address_done && data_done;
      if (item.write) begin
        if (s_axi_awvalid && scan_awready === 1'b1) address_done = 1'b1;
        if (s_axi_wvalid && scan_wready === 1'b1) data_done = 1'b1;
        answered = both_before && scan_bvalid === 1'b1;
      end else begin
        answered = address_done && scan_rvalid === 1'b1;
        if (s_axi_arvalid && scan_arready === 1'b1) address_done = 1'b1;
      end
      #(drive_ns);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_done) s_axi_wvalid = 1'b0;
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    if (!answered) begin
      fail($sformatf("stim line %0d: %s of %04h in test mode not answered after %0d clk_cfg edges",
                     item.line, operation, item.address, axi_timeout));
    end else begin
      scan_accesses++;
      $display("cycle %0d: %s of %04h in test mode answered after %0d clk_cfg edges, response %0d",
               edge_count, operation, item.address, waited, item.write ? scan_bresp : scan_rresp);
    end
  endtask

  task automatic run_axi_ops();
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          ok;
    bit          read_ok;
    bit          memory;
    int          index;
    index = 0;
    while (index < axi_ops.size()) begin
      axi_line_t item;
      item = axi_ops[index];
      memory = memory_access(item.address, item.write, item.strobe, item.response);
      if (item.scan) begin
        scan_access(item);
      end else if (item.write && index + 1 < axi_ops.size() && axi_ops[index + 1].beside) begin

        // start a read with the write, so that it waits behind the write's memory access
        axi_line_t read_item;
        read_item = axi_ops[index + 1];
        fork
          axi_write(item.address, item.data, item.strobe, item.cycle, item.delay, memory,
                    response, ok);
          axi_read(read_item.address, read_item.cycle,
                   memory_access(read_item.address, 1'b0, 4'h0, 2'b00), data,
                   read_response, read_ok, memory);
        join
        check_write(item, response, ok);
        check_read(read_item, data, read_response, read_ok);
        index++;
        axi_done++;
      end else if (item.write) begin
        axi_write(item.address, item.data, item.strobe, item.cycle, item.delay, memory,
                  response, ok);
        check_write(item, response, ok);
      end else begin
        axi_read(item.address, item.cycle, memory, data, response, ok);
        check_read(item, data, response, ok);
      end
      index++;
      axi_done++;
    end
  endtask

  task automatic read_register(input logic [13:0] address, input string name,
                               output logic [31:0] value);
    logic [1:0] response;
    bit         ok;
    axi_read(address, -1, 1'b0, value, response, ok);
    if (ok && response !== 2'b00)
      fail($sformatf("read of %s returned rresp %0d", name, response));
    if (!ok || $isunknown(value)) begin
      fail($sformatf("no value read from %s", name));
      value = '0;
    end
    $display("  %s %0d", name, value);
  endtask

  // Figures

  function automatic int figure_index(string name);
    foreach (figure_names[i])
      if (figure_names[i] == name) return i;
    return -1;
  endfunction

  task automatic report_figure_int(string name, int value, bit print = 1'b1);
    int index;
    logic [95:0] expected;
    if (print) $display("FIGURE %s %0d", name, value);
    index = figure_index(name);
    if (index >= 0) begin
      if (!hex_word(figure_values[index], expected) || expected != 96'(value))
        fail($sformatf("figure %s is %0d, the model expects %s", name, value, figure_values[index]));
    end
  endtask

  task automatic report_figure_real(string name, real value);
    int  index;
    real expected;
    $display("FIGURE %s %0.3f", name, value);
    index = figure_index(name);
    if (index >= 0) begin
      if ($sscanf(figure_values[index], "%f", expected) != 1 ||
          value - expected > 0.01 * expected || expected - value > 0.01 * expected)
        fail($sformatf("figure %s is %0.3f, the model expects %s", name, value, figure_values[index]));
    end
  endtask

  function automatic int loop_latency(output int measured);
    int latency;
    int worst;
    worst    = 0;
    measured = 0;
    foreach (last_pilots[i]) begin
      if (last_pilots[i].final_index < 0 || last_pilots[i].checked == 0) continue;
      latency = last_pilots[i].latest_miss + 1;
      measured++;
      if (latency > worst) worst = latency;
    end
    return worst;
  endfunction

  // Watchdog

  initial begin
    real limit_ns;
    wait (setup_done);
    limit_ns = end_cycle;
    foreach (axi_ops[i]) if (axi_ops[i].cycle > limit_ns) limit_ns = axi_ops[i].cycle;
    limit_ns = (limit_ns + 5000.0 + 40.0 * axi_timeout) * period_ns;
    #(limit_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // Report progress

  initial begin
    int step;
    int next_report;
    wait (setup_done);
    step        = end_cycle / 5 > 2000 ? end_cycle / 5 : 2000;
    next_report = step;
    while (next_report < end_cycle) begin
      @(posedge clk_core);
      if (edge_count == next_report) begin
        $display("cycle %0d: %0d data photons output, %0d AXI operations done",
                 edge_count, output_photons, axi_done);
        next_report = next_report + step;
      end
    end
  end

  // Run

  initial begin
    string      stim_path;
    string      expect_path;
    int         period_ps;
    int         measured;
    int         latency;
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] tdc_dropped;
    logic [31:0] pilot_count;
    logic [31:0] data_count;
    real        window_ns;

    // read the options
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("messages=%d", max_messages));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 1.0 || period_ns > 1000.0) begin
      $display("ERROR: period_ns %0.3f is out of range", period_ns);
      period_ns = 11.111;
      errors++;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ns   = (period_ps / 2) / 1000.0;
    low_ns    = (period_ps - period_ps / 2) / 1000.0;
    drive_ns  = (period_ps / 10) / 1000.0;

    // read the case
    stim_path   = {case_dir, "/", test_name, "/stim.txt"};
    expect_path = {case_dir, "/", test_name, "/expect.txt"};
    $display("run %s: clk_core period %0.3f ns, case %s/%s", test_name, period_ps / 1000.0,
             case_dir, test_name);
    begin
      string stim_lines[$];
      string expect_lines[$];
      int    stim_numbers[$];
      int    expect_numbers[$];
      load_lines(stim_path, stim_lines, stim_numbers);
      load_lines(expect_path, expect_lines, expect_numbers);
      cycles_decimal = decimal_cycles(stim_lines);
      if (cycles_decimal)
        $display("note: cycle numbers in the case hold no hex letter, so they are read as decimal");
      read_stim(stim_path, stim_lines, stim_numbers);
      read_expect(expect_path, expect_lines, expect_numbers);
    end
    pair_marks();
    if (end_cycle < 0) begin
      fail("the stimulus has no end line");
      end_cycle = inputs.size() > 0 ? inputs[$].cycle + 100 : 1000;
    end
    begin
      bit released;
      released = 1'b0;
      foreach (pins[i]) if (pins[i].pin == pin_rst_n && pins[i].level) released = 1'b1;
      if (!released) fail("the stimulus never releases rst_n");
    end
    $display("case read: %0d photons, %0d input lines, %0d pin changes, %0d AXI operations, %0d outputs, %0d blocks marked, end after cycle %0d",
             photons_total, inputs.size(), pins.size(), axi_ops.size(), outputs.size(),
             last_pilots.size(), end_cycle);

    apply_cycle(0);
    setup_done = 1'b1;

    // run the stimulus
    run_axi_ops();
    $display("cycle %0d: %0d AXI operations done", edge_count, axi_done);
    while (edge_count < end_cycle)
      @(posedge clk_core);
    $display("cycle %0d: stimulus done", edge_count);

    // let the last photons out
    for (int wait_cycles = 0; wait_cycles < 20 && pending.size() > 0; wait_cycles++)
      @(posedge clk_core);

    // check photon conservation
    $display("cycle %0d: reading the counters", edge_count);
    read_register(14'h040, "ACCEPTED", accepted);
    read_register(14'h044, "DROPPED", dropped);
    read_register(14'h048, "TDC_DROPPED", tdc_dropped);
    read_register(14'h04c, "PILOT_COUNT", pilot_count);
    read_register(14'h050, "DATA_COUNT", data_count);

    if (pending.size() > 0)
      fail($sformatf("%0d data photons never output", pending.size()));
    if (accepted != output_photons + pilot_count)
      fail($sformatf("ACCEPTED %0d differs from %0d photons output plus PILOT_COUNT %0d",
                     accepted, output_photons, pilot_count));
    if (data_count != output_photons)
      fail($sformatf("DATA_COUNT %0d differs from %0d photons output", data_count, output_photons));
    if (dropped != count_dropped)
      fail($sformatf("DROPPED %0d differs from %0d photons the case marks x", dropped, count_dropped));
    if (pilot_count != count_pilot)
      fail($sformatf("PILOT_COUNT %0d differs from %0d photons the case marks p", pilot_count, count_pilot));
    if (output_photons != count_data)
      fail($sformatf("%0d photons output, the case marks %0d as data", output_photons, count_data));
    if (tdc_dropped != count_tdc)
      fail($sformatf("TDC_DROPPED %0d differs from the %0d drops presented", tdc_dropped, count_tdc));

    // check that every expected output was seen
    @(negedge clk_core);
    if (next_output < outputs.size())
      fail($sformatf("%0d expected outputs not seen, the first in cycle %0d",
                     outputs.size() - next_output, outputs[next_output].cycle));
    if (next_input < inputs.size())
      fail("input lines left after the run");

    // report the figures
    $display("summary: %0d cycles, %0d clk_cfg and %0d clk_sym pulses, %0d tracking starts",
             edge_count, cfg_pulses, sym_pulses, tracking_starts);
    $display("summary: %0d data photons output, %0d discarded by reset, %0d AXI operations",
             output_photons, discarded, axi_done);
    $display("summary: %0d register and %0d memory responses timed, memory %0d to %0d edges after the handshake, %0d left untimed by a reset",
             register_timed, memory_timed, memory_fastest, memory_slowest, untimed);
    if (behind_timed > 0)
      $display("summary: %0d reads behind a pilot-sequence write, answered %0d to %0d edges after the handshake",
               behind_timed, behind_fastest, behind_slowest);
    if (test_windows > 0)
      $display("summary: %0d test-mode windows, %0d accesses on scan_clk, %0d SRAM selects in them",
               test_windows, scan_accesses, test_selects);
    if (fills.size() > 0)
      $display("summary: %0d histogram fills", next_fill);
    if (late_starts > 0)
      $display("summary: %0d AXI operations started after their cycle", late_starts);
    if (other_marks > 0)
      $display("summary: %0d mark lines of other kinds not used", other_marks);
    foreach (last_pilots[i]) begin
      if (last_pilots[i].final_index < 0) begin
        $display("block %0d (last pilot in cycle %0d): no final values", last_pilots[i].block,
                 last_pilots[i].cycle);
      end else if (last_pilots[i].checked == 0) begin
        $display("block %0d (last pilot in cycle %0d): no data photon after it", last_pilots[i].block,
                 last_pilots[i].cycle);
      end else begin
        $display("block %0d (last pilot in cycle %0d): %0d data photons up to %0d cycles later, %0d before the final correction, latency %0d",
                 last_pilots[i].block, last_pilots[i].cycle, last_pilots[i].checked,
                 last_pilots[i].last_delta, last_pilots[i].mismatched,
                 last_pilots[i].latest_miss + 1);
        if (last_pilots[i].latest_miss >= 0 &&
            last_pilots[i].latest_miss == last_pilots[i].last_delta)
          fail($sformatf("block %0d: the final correction never reached the data", last_pilots[i].block));
      end
    end

    latency = loop_latency(measured);
    if (measured > 0)
      report_figure_int("loop_latency_cycles", latency);
    else if (test_name == "sparse_latency" || test_name == "workload")
      fail("no block gives a loop latency");
    report_figure_int("lost_photons", int'(accepted) - output_photons - int'(pilot_count));
    report_figure_int("dropped_photons", int'(dropped), test_name == "workload");
    if (test_name == "workload") begin
      if (first_accept < 0) begin
        fail("no accepted photon, so no throughput");
      end else begin
        window_ns = (last_accept - first_accept + 1) * (period_ps / 1000.0);
        report_figure_real("throughput_mphotons_s", (count_data + count_pilot) * 1000.0 / window_ns);
      end
    end
    foreach (figure_names[i]) begin
      if (figure_names[i] != "loop_latency_cycles" && figure_names[i] != "lost_photons" &&
          figure_names[i] != "dropped_photons" && figure_names[i] != "throughput_mphotons_s")
        $display("model figure %s %s", figure_names[i], figure_values[i]);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
