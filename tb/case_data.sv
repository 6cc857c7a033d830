package case_data;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_WORDS = 32768;
  localparam int MAX_REGS = 256;

  string name;
  int words;
  int ntaps;
  int search;
  int delay;
  int slip;
  int rounds;
  int start_word;
  real oob_ratio;
  int taps[16];
  bit has_dec;

  logic [15:0] stg1[MAX_WORDS];
  logic [15:0] stg2[MAX_WORDS];
  logic [59:0] dec[MAX_WORDS];

  int reg_count;
  logic [7:0] reg_addr[MAX_REGS];
  logic [15:0] reg_data[MAX_REGS];

  // settings left by regs.hex
  int regs_delay;
  int regs_slip;
  int regs_ctrl;
  int regs_taps[16];

  int unsigned random_state = 32'h1234_5678;

  function automatic void seed(int unsigned value);
    random_state = value * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  // own generator, so that a run repeats whatever seed the simulator is given
  function automatic int unsigned random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random() % (high - low + 1));
  endfunction

  function automatic string path(string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic int parse_taps(string text);
    int count;
    int start;
    count = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start && count < 16) begin
          void'($sscanf(text.substr(start, i - 1), "%d", taps[count]));
          count++;
        end
        start = i + 1;
      end
    end
    return count;
  endfunction

  function automatic bit load_meta();
    int file;
    string line;
    string key;
    string value;
    int space;
    int tap_count;
    file = $fopen(path("meta.txt"), "r");
    if (file == 0)
      return 0;
    words = 0;
    ntaps = 0;
    search = 0;
    delay = 4;
    slip = 1;
    rounds = 0;
    start_word = -1;
    oob_ratio = 0.0;
    tap_count = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"
                                || line.getc(line.len() - 1) == " "))
        line = line.substr(0, line.len() - 2);
      space = -1;
      for (int i = 0; i < line.len(); i++)
        if (space < 0 && line.getc(i) == " ")
          space = i;
      if (space <= 0)
        continue;
      key = line.substr(0, space - 1);
      value = line.substr(space + 1, line.len() - 1);
      case (key)
        "words": words = value.atoi();
        "ntaps": ntaps = value.atoi();
        "search": search = value.atoi();
        "delay": delay = value.atoi();
        "slip": slip = value.atoi();
        "rounds": rounds = value.atoi();
        "start_word": start_word = value.atoi();
        "oob_ratio": oob_ratio = value.atoreal();
        "taps": tap_count = parse_taps(value);
        default: ;
      endcase
    end
    $fclose(file);
    if (search != 0 && tap_count != ntaps)
      return 0;
    return words > 0 && words <= MAX_WORDS && ntaps >= 8 && ntaps <= 16;
  endfunction

  function automatic bit load_regs();
    int file;
    int count;
    logic [31:0] address;
    logic [31:0] data;
    file = $fopen(path("regs.hex"), "r");
    if (file == 0)
      return 0;
    reg_count = 0;
    while (!$feof(file) && reg_count < MAX_REGS) begin
      count = $fscanf(file, "%h %h", address, data);
      if (count != 2)
        break;
      reg_addr[reg_count] = address[7:0];
      reg_data[reg_count] = data[15:0];
      reg_count++;
    end
    $fclose(file);
    return 1;
  endfunction

  function automatic int tap_value(logic [15:0] data);
    return int'(signed'(data[11:0]));
  endfunction

  // registers as regs.hex leaves them, from the reset values
  function automatic void settle_regs();
    int search_on;
    regs_ctrl = 3;
    regs_delay = 4;
    regs_slip = 1;
    for (int k = 0; k < 16; k++)
      regs_taps[k] = 0;
    regs_taps[0] = 512;
    regs_taps[1] = -1024;
    regs_taps[2] = 512;
    for (int i = 0; i < reg_count; i++) begin
      search_on = regs_ctrl & 1;
      case (reg_addr[i]) inside
        8'h01: regs_ctrl = int'(reg_data[i][1:0]);
        8'h04: regs_delay = int'(reg_data[i][2:0]);
        8'h05: regs_slip = reg_data[i][1:0] == 2'd3 ? 2 : int'(reg_data[i][1:0]);
        [8'h20:8'h2F]:
          if (search_on == 0 && int'(reg_addr[i] - 8'h20) < ntaps)
            regs_taps[reg_addr[i] - 8'h20] = tap_value(reg_data[i]);
        default: ;
      endcase
    end
  endfunction

  function automatic bit load(string case_name);
    name = case_name;
    for (int m = 0; m < MAX_WORDS; m++) begin
      stg1[m] = '0;
      stg2[m] = '0;
      dec[m] = '0;
    end
    if (!load_meta())
      return 0;
    if (!load_regs())
      return 0;
    $readmemh(path("stg1.hex"), stg1, 0, words - 1);
    $readmemh(path("stg2.hex"), stg2, 0, words - 1);
    has_dec = search == 0;
    if (has_dec)
      $readmemh(path("dec.hex"), dec, 0, words - 1);
    settle_regs();
    return 1;
  endfunction

  // stage 1 repeats eight random words and stage 2 is silent, so that every frame is the same
  function automatic void make_periodic();
    logic [15:0] pattern[8];
    name = "periodic";
    words = MAX_WORDS;
    ntaps = 0;
    search = 0;
    delay = 4;
    slip = 1;
    rounds = 0;
    start_word = -1;
    has_dec = 0;
    reg_count = 0;
    for (int i = 0; i < 8; i++)
      pattern[i] = 16'(random());
    for (int m = 0; m < MAX_WORDS; m++) begin
      stg1[m] = pattern[m % 8];
      stg2[m] = '0;
    end
    settle_regs();
  endfunction

  // every sample of a stage holds one value, so that each output word shows the sum of the taps
  function automatic void make_constant(int first, int second);
    name = "constant";
    words = MAX_WORDS;
    ntaps = 0;
    search = 0;
    delay = 4;
    slip = 1;
    rounds = 0;
    start_word = -1;
    has_dec = 0;
    reg_count = 0;
    set_constant(first, second);
    settle_regs();
  endfunction

  // changes the samples while the stream runs
  function automatic void set_constant(int first, int second);
    for (int m = 0; m < MAX_WORDS; m++) begin
      stg1[m] = {4{4'(first)}};
      stg2[m] = {4{4'(second)}};
    end
  endfunction

  // sample n of a stage, zero before word 0 and past the last word
  function automatic int sample(bit second, int n);
    logic [15:0] word;
    if (n < 0 || (n >> 2) >= words)
      return 0;
    word = second ? stg2[n >> 2] : stg1[n >> 2];
    return int'(signed'(word[4 * (n & 3) +: 4]));
  endfunction

  function automatic logic [59:0] model_word(int m, int delay_samples, int slip_words, int tap_set[16], int tap_count);
    logic [59:0] result;
    int n;
    int sum;
    int value;
    for (int i = 0; i < 4; i++) begin
      n = 4 * m + i;
      sum = 0;
      for (int k = 0; k < tap_count; k++)
        sum += tap_set[k] * sample(1, n - 4 * slip_words - k);
      value = (2048 * sample(0, n - delay_samples) - sum + 4) >>> 3;
      if (value > 16383)
        value = 16383;
      if (value < -16384)
        value = -16384;
      result[15 * i +: 15] = value[14:0];
    end
    return result;
  endfunction

  // first line where the model and dec.hex differ, or -1
  function automatic int check_dec();
    for (int m = 0; m < words; m++)
      if (model_word(m, regs_delay, regs_slip, regs_taps, ntaps) != dec[m])
        return m;
    return -1;
  endfunction

endpackage
