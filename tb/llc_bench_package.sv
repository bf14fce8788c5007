// Types, address helpers, random numbers and failure reporting of the slice testbench
package llc_bench_package;

  typedef bit [511:0] line_data_t;
  typedef bit [41:0] line_address_t;

  // Request operations and response kinds
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_CONFIG = 2;
  localparam int KIND_READ_DATA = 0;
  localparam int KIND_WRITE_ACK = 1;
  localparam int KIND_CONFIG_ACK = 2;

  // Configuration registers
  localparam int SELECT_TAG_MASK = 0;
  localparam int SELECT_DATA_MASK = 1;
  localparam int SELECT_FLUSH = 2;
  localparam int SELECT_PARITY = 3;

  // What a response's error bit may be
  localparam int ERROR_BY_RULE = 0;
  localparam int ERROR_EXPECTED = 1;
  localparam int ERROR_ALLOWED = 2;

  // Edges after the last low sample of rst_n: 8 of reset stretch, 256 of sweep, then the registered port gate
  localparam int STRETCH_CYCLES = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int FIRST_OPEN_EDGE = STRETCH_CYCLES + SWEEP_CYCLES + 2;

  longint unsigned cycle = 0;
  int failures = 0;
  int failure_limit = 20;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers
  // We keep our own xorshift generator so that a seed gives the same stimulus on every simulator.
  bit [63:0] random_state = 64'h2545f4914f6cdd1d;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9e3779b97f4a7c15 ^ {32'd0, seed} * 64'hbf58476d1ce4e5b9;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic line_data_t random_line();
    line_data_t data;
    for (int word = 0; word < 16; word++)
      data[word * 32 +: 32] = random_word();
    return data;
  endfunction

  // Memory content before any writeback
  function automatic line_data_t initial_line(line_address_t line);
    line_data_t data;
    bit [31:0] mixed;
    for (int word = 0; word < 16; word++) begin
      mixed = line[31:0] * 32'h9e3779b1 ^ {22'd0, line[41:32]} * 32'h85ebca77 ^ (word + 1) * 32'h27d4eb2f;
      mixed = mixed ^ (mixed >> 15);
      data[word * 32 +: 32] = mixed * 32'h2c1b3c6d;
    end
    return data;
  endfunction

  // Address split
  function automatic line_address_t make_line(bit [31:0] tag, bit [7:0] tag_set, bit [1:0] bank);
    return {tag, tag_set, bank};
  endfunction

  function automatic bit [47:0] byte_address(line_address_t line);
    return {line, 6'd0};
  endfunction

  function automatic string line_name(line_address_t line);
    return $sformatf("line %h (tag %h, tag set %0d, bank %0d)", line, line[41:10], line[9:2], line[1:0]);
  endfunction

endpackage
