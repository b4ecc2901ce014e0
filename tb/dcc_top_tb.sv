// Limber-DCC top-level testbench

`timescale 1ns/1ps

module dcc_top_tb;

  localparam longint LATENCY = 91;
  localparam int CORE_WORDS = 32768;
  localparam int CTL_WORDS = 4096;
  localparam int DATA_WORDS = 16384;
  localparam int TILE_WORDS = 4096;
  localparam int CAPTURE_WORDS = 1024;
  localparam int QUEUE_DEPTH = 64;
  localparam int ERROR_LIMIT = 8;
  localparam int STATUS_LAG = 40;
  localparam int HISTORY_DEPTH = 64;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] TILES_ADDRESS = 12'h010;

  // core program operations
  localparam logic [3:0] CORE_END = 4'd0;
  localparam logic [3:0] CORE_IDLE = 4'd1;
  localparam logic [3:0] CORE_BEAT = 4'd2;
  localparam logic [3:0] CORE_LOOP_BEAT = 4'd3;
  localparam logic [3:0] CORE_MARK = 4'd4;
  localparam logic [3:0] CORE_WAIT_FLAG = 4'd5;
  localparam logic [3:0] CORE_RESET = 4'd6;
  localparam logic [3:0] CORE_DRAIN = 4'd7;
  localparam logic [3:0] CORE_CAPTURE = 4'd8;
  localparam logic [3:0] CORE_COMPARE = 4'd9;
  localparam logic [3:0] CORE_FIGURE = 4'd10;
  localparam logic [3:0] CORE_LIMIT = 4'd11;
  localparam logic [3:0] CORE_TEST_MODE = 4'd12;

  // control program operations
  localparam logic [3:0] CTL_END = 4'd0;
  localparam logic [3:0] CTL_IDLE = 4'd1;
  localparam logic [3:0] CTL_WRITE = 4'd2;
  localparam logic [3:0] CTL_READ = 4'd3;
  localparam logic [3:0] CTL_WAIT_MARK = 4'd4;
  localparam logic [3:0] CTL_FLAG = 4'd5;
  localparam logic [3:0] CTL_RESET = 4'd6;
  localparam logic [3:0] CTL_REQUEST_IN_RESET = 4'd7;
  localparam logic [3:0] CTL_READ_TILES = 4'd8;
  localparam logic [3:0] CTL_STATUS_READS = 4'd9;

  // expected outcome of a tile
  localparam logic [1:0] TILE_ACCEPT = 2'd0;
  localparam logic [1:0] TILE_DROP = 2'd1;
  localparam logic [1:0] TILE_ACCEPT_OR_DROP = 2'd2;
  localparam logic [1:0] TILE_EITHER_CONFIG = 2'd3;

  // ports
  logic core_clk;
  logic ctl_clk;
  logic core_rst_n;
  logic ctl_rst_n;
  logic rd_valid;
  logic rd_first;
  logic [511:0] rd_data;
  logic [31:0] rd_desc;
  logic wr_valid;
  logic [511:0] wr_data;
  logic [9:0] wr_bits;
  logic wr_size_valid;
  logic [15:0] wr_size;
  logic ctl_req;
  logic ctl_we;
  logic [11:0] ctl_addr;
  logic [31:0] ctl_wdata;
  logic ctl_ack;
  logic [31:0] ctl_rdata;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  dcc_top dut (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .rd_valid(rd_valid),
    .rd_first(rd_first),
    .rd_data(rd_data),
    .rd_desc(rd_desc),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_bits(wr_bits),
    .wr_size_valid(wr_size_valid),
    .wr_size(wr_size),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors, laid out by tests/gen_cases.py
  // core word: [63:60] operation, [56] rd_first, [55:32] data word, [31:0] descriptor or argument
  // control word: [127:124] operation, [123:112] address, [96] write, [95:64] read mask,
  //   [63:32] expected read data, [31:0] write data or argument
  // tile word: [1:0] outcome, [4] and [5] 128-byte target, [31:16] and [47:32] size codes,
  //   [87:64] and [119:96] first data word of the expected stream, first and second candidate
  logic [63:0] core_program [CORE_WORDS];
  logic [127:0] ctl_program [CTL_WORDS];
  logic [511:0] data [DATA_WORDS];
  logic [127:0] tiles [TILE_WORDS];
  logic [511:0] captured [2][CAPTURE_WORDS];
  logic [15:0] captured_size [2][CAPTURE_WORDS];

  string test_name;
  real period_ns;
  bit started;
  int errors;
  bit core_done;
  bit ctl_done;

  // load one vector file
  task automatic load(input string suffix, input int kind);
    string path;
    int handle;
    path = {"tests/cases/", test_name, ".", suffix, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR vector file %s missing", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
    case (kind)
      0: $readmemh(path, core_program);
      1: $readmemh(path, ctl_program);
      2: $readmemh(path, data);
      default: $readmemh(path, tiles);
    endcase
  endtask

  initial begin
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    rd_valid = 1'b0;
    rd_first = 1'b0;
    rd_data = '0;
    rd_desc = '0;
    ctl_req = 1'b0;
    ctl_we = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    started = 1'b0;
    errors = 0;
    core_done = 1'b0;
    ctl_done = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.98;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    foreach (core_program[i]) core_program[i] = '0;
    foreach (ctl_program[i]) ctl_program[i] = '0;
    load("core", 0);
    load("ctl", 1);
    load("data", 2);
    load("tiles", 3);
    $display("test %s: core_clk %0.3f ns, ctl_clk 5 ns", test_name, period_ns);
    started = 1'b1;
  end

  // clocks
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", half)) half = 0.98;
    half = half / 2.0;
    #(2.0 * half);
    forever #(half) core_clk = ~core_clk;
  end

  // ctl_clk runs at an unrelated phase
  initial begin
    #1.37;
    forever #2.5 ctl_clk = ~ctl_clk;
  end

  // report one failure
  task automatic fail(input string message);
    errors++;
    $display("ERROR %s: %s", test_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR %s: stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Inputs change and outputs are sampled on falling edges, which keeps the bench free of
  // races with a netlist's clock tree in gate-level runs.
  longint core_cycle;
  int ctl_cycle;

  initial begin
    core_cycle = 0;
    ctl_cycle = 0;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ctl_clk) ctl_cycle <= ctl_cycle + 1;

  // used by both programs
  int core_mark;
  int ctl_flag;
  longint accepted_count;

  // write port model state
  longint queue_cycle [QUEUE_DEPTH];
  int queue_tile [QUEUE_DEPTH];
  int queue_head;
  int queue_count;
  int tile_count;
  bit active;
  longint active_start;
  logic [15:0] active_size;
  bit active_block;
  logic [2047:0] active_stream;
  int active_offset;
  int active_tile;
  logic [1023:0] residual;
  int residual_bits;
  bit maybe_dropped;
  int window_written;
  int window_dropped;
  int second_config;
  longint check_from;
  longint reset_hits;

  // capture of the written stream
  bit capture_on;
  int capture_buffer;
  int capture_bits;
  int capture_tiles;

  // tile interval figure
  bit figure_on;
  longint figure_first;
  longint figure_last;
  int figure_count;

  initial begin
    core_mark = 0;
    ctl_flag = 0;
    accepted_count = 0;
    queue_head = 0;
    queue_count = 0;
    tile_count = 0;
    active = 1'b0;
    active_start = 0;
    active_size = '0;
    active_block = 1'b0;
    active_stream = '0;
    active_offset = 0;
    active_tile = 0;
    residual = '0;
    residual_bits = 0;
    maybe_dropped = 1'b0;
    window_written = 0;
    window_dropped = 0;
    second_config = 0;
    check_from = 4;
    reset_hits = -1;
    capture_on = 1'b0;
    capture_buffer = 0;
    capture_bits = 0;
    capture_tiles = 0;
    figure_on = 1'b0;
    figure_first = 0;
    figure_last = 0;
    figure_count = 0;
  end

  // status held by the core, one entry a core cycle
  typedef struct packed {
    logic ready;
    logic busy_known;
    logic busy;
    logic tiles_known;
    logic [31:0] tiles;
  } core_status_t;

  core_status_t status_history [HISTORY_DEPTH];
  bit core_ready;
  longint ready_from;
  longint tile_counted_at;
  logic [31:0] core_tiles;
  bit core_tiles_known;

  initial begin
    foreach (status_history[i]) status_history[i] = '0;
    core_ready = 1'b0;
    ready_from = 64'h7FFF_FFFF_FFFF_FFFF;
    tile_counted_at = -1;
    core_tiles = '0;
    core_tiles_known = 1'b1;
  end

  // A tile is judged in the cycle after its descriptor beat, so TILES counts it from the
  // second cycle after. A tile that may be either taken or dropped leaves TILES unknown
  // until the next core reset.
  task automatic count_tile(input int tile);
    case (tiles[tile][1:0])
      TILE_ACCEPT, TILE_EITHER_CONFIG: tile_counted_at = core_cycle + 2;
      TILE_ACCEPT_OR_DROP: core_tiles_known = 1'b0;
      default: ;
    endcase
  endtask

  // record what the core holds in this cycle
  // BUSY is taken as known only from the reset's effect to the end of the window after the
  // release, when no tile is in flight. Elsewhere the bench does not place its edges to the
  // cycle, so reads there leave BUSY unchecked.
  task automatic record_status();
    core_status_t entry;
    if (core_cycle == reset_hits) begin
      core_ready = 1'b0;
      core_tiles = '0;
      core_tiles_known = 1'b1;
      tile_counted_at = -1;
    end
    if (core_cycle == ready_from) core_ready = 1'b1;
    if (core_cycle == tile_counted_at) core_tiles++;
    entry.ready = core_ready;
    entry.busy_known = !core_ready && reset_hits >= 0 && core_cycle >= reset_hits;
    entry.busy = 1'b0;
    entry.tiles_known = core_tiles_known;
    entry.tiles = core_tiles;
    status_history[core_cycle % HISTORY_DEPTH] = entry;
  endtask

  function automatic int chunk_length(input logic [15:0] size, input bit block128, input int chunk);
    int length;
    if (!block128) return (int'(size[4 * chunk +: 4]) + 1) * 32;
    length = (int'(size[4 * (chunk / 2) +: 4]) + 1) * 64;
    if (chunk % 2 == 0) return (length > 512) ? 512 : length;
    return (length > 512) ? length - 512 : 0;
  endfunction

  function automatic logic [1023:0] low_bits(input int count);
    if (count >= 1024) return '1;
    if (count <= 0) return '0;
    return (1024'(1) << count) - 1024'(1);
  endfunction

  // start the chunk cycles of a decided tile
  task automatic start_tile(input int tile, input bit second);
    logic [127:0] entry;
    int index;
    entry = tiles[tile];
    active = 1'b1;
    active_start = core_cycle;
    active_tile = tile;
    active_size = second ? entry[47:32] : entry[31:16];
    active_block = second ? entry[5] : entry[4];
    index = second ? int'(entry[119:96]) : int'(entry[87:64]);
    active_stream = {data[index + 3], data[index + 2], data[index + 1], data[index]};
    active_offset = 0;
    accepted_count++;
  endtask

  // decide a tile at its first chunk cycle from what the port shows
  task automatic decide_tile(input int tile, input longint descriptor);
    logic [127:0] entry;
    logic [1:0] kind;
    entry = tiles[tile];
    kind = entry[1:0];
    if (kind != TILE_ACCEPT_OR_DROP) maybe_dropped = 1'b0;
    case (kind)
      TILE_ACCEPT: begin
        if (!wr_size_valid)
          fail($sformatf("tile %0d (descriptor cycle %0d) expected at cycle %0d, wr_size_valid low",
                         tile, descriptor, core_cycle));
        else if (wr_size != entry[31:16])
          fail($sformatf("tile %0d cycle %0d: wr_size mismatch, expected %04h got %04h",
                         tile, core_cycle, entry[31:16], wr_size));
        start_tile(tile, 1'b0);
      end
      TILE_DROP: begin
        if (wr_size_valid)
          fail($sformatf("tile %0d (descriptor cycle %0d) expected dropped, written at cycle %0d",
                         tile, descriptor, core_cycle));
      end
      TILE_ACCEPT_OR_DROP: begin
        if (wr_size_valid) begin
          if (maybe_dropped)
            fail($sformatf("tile %0d cycle %0d: written after an earlier tile of its window was dropped",
                           tile, core_cycle));
          if (wr_size != entry[31:16])
            fail($sformatf("tile %0d cycle %0d: wr_size mismatch, expected %04h got %04h",
                           tile, core_cycle, entry[31:16], wr_size));
          start_tile(tile, 1'b0);
          window_written++;
        end else begin
          maybe_dropped = 1'b1;
          window_dropped++;
        end
      end
      TILE_EITHER_CONFIG: begin
        if (!wr_size_valid) begin
          fail($sformatf("tile %0d (descriptor cycle %0d) expected at cycle %0d, wr_size_valid low",
                         tile, descriptor, core_cycle));
          start_tile(tile, 1'b0);
        end else if (wr_size == entry[47:32] && wr_size != entry[31:16]) begin
          start_tile(tile, 1'b1);
          second_config++;
        end else begin
          if (wr_size != entry[31:16])
            fail($sformatf("tile %0d cycle %0d: wr_size %04h matches neither configuration (%04h, %04h)",
                           tile, core_cycle, wr_size, entry[31:16], entry[47:32]));
          start_tile(tile, 1'b0);
        end
      end
    endcase
  endtask

  // append the port's beat to the capture buffer
  task automatic capture_beat();
    logic [1023:0] placed;
    logic [1023:0] mask;
    int word;
    int shift;
    word = capture_bits / 512;
    shift = capture_bits % 512;
    mask = low_bits(int'(wr_bits));
    placed = {512'b0, wr_data & mask[511:0]} << shift;
    if (word + 1 < CAPTURE_WORDS) begin
      if (shift == 0) captured[capture_buffer][word] = '0;
      captured[capture_buffer][word] = captured[capture_buffer][word] | placed[511:0];
      captured[capture_buffer][word + 1] = placed[1023:512];
    end
    capture_bits += int'(wr_bits);
  endtask

  // check the write port in this cycle
  task automatic check_write_port();
    logic expect_valid;
    logic [511:0] expect_data;
    int expect_bits;
    logic expect_size_valid;
    logic [15:0] expect_size;
    bit chunk_cycle;
    int chunk;
    int length;
    logic [1023:0] piece;
    logic [1023:0] mask;

    // Registers enter reset on the third rising edge after the port falls, or on the first
    // in test mode, so tiles in flight keep writing until then.
    if (core_cycle == reset_hits) begin
      queue_count = 0;
      active = 1'b0;
      residual = '0;
      residual_bits = 0;
      accepted_count = 0;
      maybe_dropped = 1'b0;
    end

    if (queue_count > 0 && queue_cycle[queue_head] + LATENCY < core_cycle) begin
      fail($sformatf("tile %0d passed its first chunk cycle unchecked", queue_tile[queue_head]));
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
      queue_count--;
    end
    if (queue_count > 0 && queue_cycle[queue_head] + LATENCY == core_cycle) begin
      decide_tile(queue_tile[queue_head], queue_cycle[queue_head]);
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
      queue_count--;
    end

    expect_valid = 1'b0;
    expect_data = '0;
    expect_bits = 0;
    expect_size_valid = 1'b0;
    expect_size = '0;
    chunk_cycle = active && core_cycle >= active_start && core_cycle < active_start + 4;
    if (chunk_cycle) begin
      chunk = int'(core_cycle - active_start);
      length = chunk_length(active_size, active_block, chunk);
      piece = 1024'(active_stream >> active_offset) & low_bits(length);
      active_offset += length;
      residual = residual | (piece << residual_bits);
      residual_bits += length;
      if (chunk == 0) begin
        expect_size_valid = 1'b1;
        expect_size = active_size;
      end
      if (chunk == 0 || residual_bits >= 512) begin
        expect_bits = (residual_bits > 512) ? 512 : residual_bits;
      end
      if (chunk == 3) active = 1'b0;
    end else if (residual_bits > 0) begin
      expect_bits = residual_bits;
    end
    if (expect_bits > 0) begin
      expect_valid = 1'b1;
      mask = low_bits(expect_bits);
      expect_data = residual[511:0] & mask[511:0];
      residual = residual >> expect_bits;
      residual_bits -= expect_bits;
    end

    if (core_cycle < check_from) return;
    if (wr_valid !== expect_valid)
      fail($sformatf("cycle %0d: wr_valid mismatch, expected %0d got %0d (tile %0d)",
                     core_cycle, expect_valid, wr_valid, active_tile));
    else if (expect_valid && (wr_bits !== 10'(expect_bits)))
      fail($sformatf("cycle %0d: wr_bits mismatch, expected %0d got %0d (tile %0d)",
                     core_cycle, expect_bits, wr_bits, active_tile));
    else if (wr_data !== expect_data)
      fail($sformatf("cycle %0d: wr_data mismatch (tile %0d, %0d bits)\n  expected %h\n  got      %h",
                     core_cycle, active_tile, expect_bits, expect_data, wr_data));
    else if (!expect_valid && wr_bits !== 10'd0)
      fail($sformatf("cycle %0d: wr_bits %0d while wr_valid is low", core_cycle, wr_bits));
    if (wr_size_valid !== expect_size_valid || wr_size !== expect_size)
      fail($sformatf("cycle %0d: size mismatch, expected %0d/%04h got %0d/%04h",
                     core_cycle, expect_size_valid, expect_size, wr_size_valid, wr_size));

    if (capture_on && wr_valid) capture_beat();
    if (capture_on && wr_size_valid && capture_tiles < CAPTURE_WORDS) begin
      captured_size[capture_buffer][capture_tiles] = wr_size;
      capture_tiles++;
    end
    if (figure_on && wr_size_valid) begin
      if (figure_count == 0) figure_first = core_cycle;
      figure_last = core_cycle;
      figure_count++;
    end
  endtask

  // control program
  int ctl_pc;
  int ctl_idle;
  int ctl_presented;
  bit ctl_waiting;
  bit ctl_hold;
  logic [31:0] ctl_expect;
  logic [31:0] ctl_mask;
  bit ctl_is_read;
  int ctl_request_left;
  int ctl_check_from;
  bit ctl_history;
  bit ctl_tiles_next;
  longint ctl_edge_core_cycle;
  int history_reads;
  int settled_reads;

  initial begin
    ctl_pc = 0;
    ctl_idle = 0;
    ctl_presented = -10;
    ctl_waiting = 1'b0;
    ctl_hold = 1'b0;
    ctl_expect = '0;
    ctl_mask = '0;
    ctl_is_read = 1'b0;
    ctl_request_left = 0;
    ctl_check_from = 4;
    ctl_history = 1'b0;
    ctl_tiles_next = 1'b0;
    ctl_edge_core_cycle = 0;
    history_reads = 0;
    settled_reads = 0;
  end

  // The read data of an acknowledge comes from the status copy at the rising edge that
  // starts the acknowledge cycle, so the 40-cycle limit counts back from that edge.
  always @(posedge ctl_clk) ctl_edge_core_cycle <= core_cycle;

  // check a STATUS or TILES read against what the core held in the last 40 cycles
  task automatic check_status_read();
    core_status_t entry;
    bit matched;
    bit settled;
    bit is_tiles;
    longint first;
    string name;
    string got;
    string value;
    string last;
    string held;
    is_tiles = ctl_addr == TILES_ADDRESS;
    name = "STATUS";
    got = $sformatf("%08h", ctl_rdata);
    if (is_tiles) begin
      name = "TILES";
      got = $sformatf("%0d", ctl_rdata);
    end
    matched = 1'b0;
    settled = 1'b1;
    last = "";
    held = "";
    first = (ctl_edge_core_cycle > STATUS_LAG) ? ctl_edge_core_cycle - STATUS_LAG : 0;
    for (longint cycle = first; cycle <= ctl_edge_core_cycle; cycle++) begin
      entry = status_history[cycle % HISTORY_DEPTH];
      if (entry.ready || !entry.busy_known || entry.busy || !entry.tiles_known || entry.tiles != 0)
        settled = 1'b0;
      if (is_tiles) begin
        value = "any";
        if (entry.tiles_known) value = $sformatf("%0d", entry.tiles);
        if (!entry.tiles_known || ctl_rdata == entry.tiles) matched = 1'b1;
      end else begin
        value = $sformatf("READY %0d BUSY x", entry.ready);
        if (entry.busy_known) value = $sformatf("READY %0d BUSY %0d", entry.ready, entry.busy);
        if (ctl_rdata[31:2] == 30'd0 && ctl_rdata[0] == entry.ready &&
            (!entry.busy_known || ctl_rdata[1] == entry.busy))
          matched = 1'b1;
      end
      if (last == "") held = value;
      else if (value != last) held = {held, ", ", value};
      last = value;
    end
    history_reads++;
    if (settled) settled_reads++;
    if (!matched)
      fail($sformatf("control cycle %0d (core cycle %0d): read of %s got %s, core held %s in cycles %0d to %0d",
                     ctl_cycle, ctl_edge_core_cycle, name, got, held, first, ctl_edge_core_cycle));
  endtask

  // core program
  int core_pc;
  int core_idle;
  longint core_limit;
  int loop_tiles;

  initial begin
    core_pc = 0;
    core_idle = 0;
    core_limit = 200000;
    loop_tiles = 0;
  end

  task automatic push_tile(input int tile);
    if (queue_count == QUEUE_DEPTH) begin
      fail("tile queue overflow");
      return;
    end
    queue_cycle[(queue_head + queue_count) % QUEUE_DEPTH] = core_cycle;
    queue_tile[(queue_head + queue_count) % QUEUE_DEPTH] = tile;
    queue_count++;
  endtask

  task automatic compare_capture(input int first_word, input int bits);
    logic [511:0] mask;
    logic [1023:0] wide;
    for (int word = 0; word * 512 < bits; word++) begin
      wide = low_bits(bits - word * 512);
      mask = wide[511:0];
      if ((captured[1][word] & mask) !== (data[first_word + word] & mask)) begin
        fail($sformatf("round trip: word %0d of the stream differs from the original\n  expected %h\n  got      %h",
                       word, data[first_word + word] & mask, captured[1][word] & mask));
        return;
      end
    end
    if (capture_bits != bits)
      fail($sformatf("round trip: %0d bits written back, expected %0d", capture_bits, bits));
    else
      $display("round trip: %0d bits equal to the original stream", bits);
  endtask

  task automatic step_core();
    logic [63:0] op;
    logic [31:0] descriptor;
    bit busy;
    rd_valid = 1'b0;
    rd_first = 1'b0;
    if (core_done) return;
    if (core_idle > 0) begin
      core_idle--;
      return;
    end
    busy = 1'b1;
    while (busy) begin
      op = core_program[core_pc];
      case (op[63:60])
        CORE_IDLE: begin
          core_idle = int'(op[31:0]) - 1;
          core_pc++;
          busy = 1'b0;
        end
        CORE_BEAT, CORE_LOOP_BEAT: begin
          descriptor = op[31:0];
          rd_valid = 1'b1;
          rd_first = op[56];
          if (op[63:60] == CORE_LOOP_BEAT) begin
            rd_data = captured[0][op[55:32]];
            if (op[56]) begin
              descriptor[15:0] = captured_size[0][loop_tiles];
              loop_tiles++;
            end
          end else begin
            rd_data = data[op[55:32]];
          end
          if (op[56]) begin
            rd_desc = descriptor;
            count_tile(tile_count);
            push_tile(tile_count);
            tile_count++;
          end
          core_pc++;
          busy = 1'b0;
        end
        CORE_MARK: begin
          core_mark = int'(op[31:0]);
          core_pc++;
        end
        CORE_WAIT_FLAG: begin
          if (ctl_flag >= int'(op[31:0])) begin
            $display("cycle %0d: registers written (step %0d)", core_cycle, ctl_flag);
            core_pc++;
          end else begin
            busy = 1'b0;
          end
        end
        CORE_RESET: begin
          core_rst_n = op[0];
          if (!op[0]) begin
            reset_hits = core_cycle + (test_mode ? 1 : 3);
            ready_from = 64'h7FFF_FFFF_FFFF_FFFF;
            $display("cycle %0d: core reset asserted", core_cycle);
          end else begin
            ready_from = core_cycle + (test_mode ? 1 : 5) + 64;
            $display("cycle %0d: core reset released", core_cycle);
          end
          core_pc++;
        end
        CORE_DRAIN: begin
          if (queue_count == 0 && !active && residual_bits == 0) core_pc++;
          else busy = 1'b0;
        end
        CORE_CAPTURE: begin
          capture_on = op[1];
          if (op[1]) begin
            capture_buffer = int'(op[0]);
            capture_bits = 0;
            capture_tiles = 0;
          end
          core_pc++;
        end
        CORE_COMPARE: begin
          compare_capture(int'(op[55:32]), int'(op[31:0]));
          core_pc++;
        end
        CORE_FIGURE: begin
          if (op[0]) begin
            figure_on = 1'b1;
            figure_count = 0;
          end else begin
            figure_on = 1'b0;
            if (figure_count < 2) fail("too few tiles for the tile interval figure");
            else $display("FIGURE tile_cycles %0.3f",
                          real'(figure_last - figure_first) / real'(figure_count - 1));
          end
          core_pc++;
        end
        CORE_LIMIT: begin
          core_limit = longint'(op[31:0]);
          core_pc++;
        end
        CORE_TEST_MODE: begin
          test_mode = op[0];
          $display("cycle %0d: test_mode %0d", core_cycle, op[0]);
          core_pc++;
        end
        CORE_END: begin
          core_done = 1'b1;
          $display("cycle %0d: stimulus done, %0d tiles sent, %0d written since the last core reset",
                   core_cycle, tile_count, accepted_count);
          if (window_written + window_dropped + second_config > 0)
            $display("order-free windows: %0d tiles written, %0d dropped, %0d with the new configuration",
                     window_written, window_dropped, second_config);
          busy = 1'b0;
        end
        default: begin
          fail($sformatf("unknown core operation %0d at %0d", op[63:60], core_pc));
          core_done = 1'b1;
          busy = 1'b0;
        end
      endcase
    end
  endtask

  always @(negedge core_clk) begin
    if (started) begin
      check_write_port();
      record_status();
      step_core();
      if (core_cycle > core_limit) begin
        $display("ERROR %s: watchdog at cycle %0d, core program at %0d, control program at %0d",
                 test_name, core_cycle, core_pc, ctl_pc);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  task automatic check_register_port();
    bit expect_ack;
    expect_ack = ctl_waiting && ctl_cycle == ctl_presented + 1;
    if (ctl_cycle < ctl_check_from) return;
    if (ctl_ack !== expect_ack) begin
      fail($sformatf("control cycle %0d (core cycle %0d): ctl_ack mismatch, expected %0d got %0d, address %03h",
                     ctl_cycle, core_cycle, expect_ack, ctl_ack, ctl_addr));
    end else if (!ctl_ack && ctl_rdata !== 32'd0) begin
      fail($sformatf("control cycle %0d: ctl_rdata %08h while ctl_ack is low", ctl_cycle, ctl_rdata));
    end else if (ctl_ack && ctl_is_read && ((ctl_rdata ^ ctl_expect) & ctl_mask) != 32'd0) begin
      fail($sformatf("control cycle %0d (core cycle %0d): read of %03h mismatch, expected %08h (mask %08h) got %08h",
                     ctl_cycle, core_cycle, ctl_addr, ctl_expect, ctl_mask, ctl_rdata));
    end else if (ctl_ack && ctl_history) begin
      check_status_read();
    end
    if (ctl_waiting && ctl_cycle == ctl_presented + 1) begin
      ctl_waiting = 1'b0;
      ctl_hold = 1'b1;
    end
  endtask

  task automatic present(input bit write, input logic [11:0] address, input logic [31:0] value,
                         input logic [31:0] expected, input logic [31:0] mask);
    ctl_req = 1'b1;
    ctl_we = write;
    ctl_addr = address;
    ctl_wdata = value;
    ctl_is_read = !write;
    ctl_expect = expected;
    ctl_mask = mask;
    ctl_presented = ctl_cycle;
    ctl_waiting = 1'b1;
    ctl_history = 1'b0;
  endtask

  task automatic step_control();
    logic [127:0] op;
    bit busy;
    if (ctl_done) return;
    if (ctl_waiting) return;
    if (ctl_hold) begin
      if (ctl_cycle <= ctl_presented + 1) return;
      ctl_hold = 1'b0;
      ctl_req = 1'b0;
    end
    if (ctl_request_left > 0) begin
      ctl_request_left--;
      if (ctl_request_left == 0) ctl_req = 1'b0;
      return;
    end
    if (ctl_idle > 0) begin
      ctl_idle--;
      return;
    end
    busy = 1'b1;
    while (busy) begin
      op = ctl_program[ctl_pc];
      case (op[127:124])
        CTL_IDLE: begin
          ctl_idle = int'(op[31:0]) - 1;
          ctl_pc++;
          busy = 1'b0;
        end
        CTL_WRITE: begin
          present(1'b1, op[123:112], op[31:0], '0, '0);
          ctl_pc++;
          busy = 1'b0;
        end
        CTL_READ: begin
          present(1'b0, op[123:112], '0, op[63:32], op[95:64]);
          ctl_pc++;
          busy = 1'b0;
        end
        CTL_READ_TILES: begin
          present(1'b0, op[123:112], '0, accepted_count[31:0], '1);
          ctl_pc++;
          busy = 1'b0;
        end
        CTL_STATUS_READS: begin
          if (core_mark >= int'(op[31:0])) begin
            $display("control cycle %0d (core cycle %0d): %0d status reads checked, %0d of them while only reset values were held",
                     ctl_cycle, core_cycle, history_reads, settled_reads);
            if (settled_reads == 0) fail("no status read fell where only reset values were held");
            ctl_pc++;
          end else begin
            present(1'b0, ctl_tiles_next ? TILES_ADDRESS : STATUS_ADDRESS, '0, '0, '0);
            ctl_history = 1'b1;
            ctl_tiles_next = !ctl_tiles_next;
            busy = 1'b0;
          end
        end
        CTL_WAIT_MARK: begin
          if (core_mark >= int'(op[31:0])) ctl_pc++;
          else busy = 1'b0;
        end
        CTL_FLAG: begin
          ctl_flag = int'(op[31:0]);
          ctl_pc++;
        end
        CTL_RESET: begin
          ctl_rst_n = op[0];
          $display("control cycle %0d (core cycle %0d): control reset %s", ctl_cycle, core_cycle,
                   op[0] ? "released" : "asserted");
          ctl_pc++;
          busy = 1'b0;
        end
        CTL_REQUEST_IN_RESET: begin
          ctl_req = 1'b1;
          ctl_we = op[96];
          ctl_addr = op[123:112];
          ctl_wdata = op[63:32];
          ctl_request_left = int'(op[31:0]) - 1;
          ctl_pc++;
          busy = 1'b0;
        end
        CTL_END: begin
          ctl_done = 1'b1;
          busy = 1'b0;
        end
        default: begin
          fail($sformatf("unknown control operation %0d at %0d", op[127:124], ctl_pc));
          ctl_done = 1'b1;
          busy = 1'b0;
        end
      endcase
    end
  endtask

  always @(negedge ctl_clk) begin
    if (started) begin
      check_register_port();
      step_control();
    end
  end

  // verdict
  always @(negedge core_clk) begin
    if (started && core_done && ctl_done) begin
      if (errors == 0) begin
        $display("test %s: %0d core cycles, %0d errors", test_name, core_cycle, errors);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

endmodule
