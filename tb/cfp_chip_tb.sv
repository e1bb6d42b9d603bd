// ============================================================================
// cfp_chip_tb.sv
// Self-checking top-level testbench of Dibber-CFP
// ============================================================================

`timescale 1ns/1ps

module cfp_chip_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Clocks and port timing, ns
  localparam real RX_PERIOD    = 10.0;
  localparam real RX_LAUNCH    = 2.0;
  localparam real CORE_DEFAULT = 9.708;
  localparam real CORE_PHASE   = 1.3;
  localparam real SPI_PERIOD   = 40.0;
  localparam real SPI_LEAD     = 20.0;
  localparam real SPI_GAP      = 100.0;
  localparam real RESET_MIN    = 100.0;

  // Waits, ns
  localparam real DRAIN_TIME   = 16000.0;
  localparam real PROBE_DRAIN  = 13000.0;
  localparam real QUIET_TIME   = 3000.0;
  localparam real SOFT_SETTLE  = 120.0;
  localparam real PROBE_LIMIT  = 30000.0;
  localparam real BIST_LIMIT   = 250000.0;

  // Registers
  localparam logic [6:0] ADDR_ID               = 7'h00;
  localparam logic [6:0] ADDR_CONTROL          = 7'h01;
  localparam logic [6:0] ADDR_WIDTH            = 7'h02;
  localparam logic [6:0] ADDR_HEIGHT           = 7'h03;
  localparam logic [6:0] ADDR_PERSIST          = 7'h04;
  localparam logic [6:0] ADDR_HOLD             = 7'h05;
  localparam logic [6:0] ADDR_POWER_THRESHOLD  = 7'h06;
  localparam logic [6:0] ADDR_WALL_THRESHOLD   = 7'h07;
  localparam logic [6:0] ADDR_TISSUE_THRESHOLD = 7'h08;
  localparam logic [6:0] ADDR_STATUS           = 7'h09;
  localparam logic [6:0] ADDR_IRQ_ENABLE       = 7'h0A;
  localparam logic [6:0] ADDR_BIST_PASS        = 7'h0B;
  localparam logic [6:0] ADDR_BIST_FAIL        = 7'h0C;
  localparam logic [6:0] ADDR_CMAP_ADDR        = 7'h0D;
  localparam logic [6:0] ADDR_CMAP_RED         = 7'h0E;
  localparam logic [6:0] ADDR_CMAP_GREEN_BLUE  = 7'h0F;
  localparam logic [6:0] ADDR_FRAME_COUNT      = 7'h10;
  localparam int         REGISTER_COUNT        = 17;

  // CONTROL bits
  localparam logic [15:0] SOFT_RESET = 16'h0001;
  localparam logic [15:0] PERSIST_ON = 16'h0002;
  localparam logic [15:0] BIST_START = 16'h0004;

  // STATUS bits
  localparam logic [15:0] CONFIG_ERROR  = 16'h0001;
  localparam logic [15:0] LINK_ERROR    = 16'h0002;
  localparam logic [15:0] FRAME_DROPPED = 16'h0004;
  localparam logic [15:0] BIST_DONE     = 16'h0008;
  localparam logic [15:0] BIST_BUSY     = 16'h0010;
  localparam logic [15:0] FRAME_DONE    = 16'h0020;
  localparam logic [15:0] ERROR_BITS    = 16'h0007;
  localparam logic [15:0] EVENT_BITS    = 16'h002F;

  // BIST; the line buffers pack 26 (T - 1) bits into 32-bit macros
  localparam int          LATERAL_TAPS       = 3;
  localparam int          LINE_BUFFER_MACROS = (26 * (LATERAL_TAPS - 1) + 31) / 32;
  localparam logic [15:0] BIST_ALL_MACROS    = 16'h0FE0 | 16'((1 << LINE_BUFFER_MACROS) - 1);
  localparam int          BIST_CYCLES        = 10246;
  localparam int          BIST_CUT_CYCLES    = 2048;

  // Probe frames
  localparam int          PROBE_WIDTH   = 8;
  localparam int          PROBE_HEIGHT  = 2;
  localparam int          FILLER_FRAMES = 16;
  localparam int          FULL_WIDTH    = 256;
  localparam int          FULL_HEIGHT   = 48;
  localparam logic [7:0]  PROBE_TISSUE  = 8'd127;
  localparam logic [7:0]  PROBE_ENTRY   = 8'h80;
  localparam logic [23:0] PROBE_COLOR   = 24'h3C9A51;
  localparam int          RANDOM_POWER  = -1;

  // Workload figure
  localparam int BOX_SAMPLES = 12288;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_clk;
  logic        rx_clk;
  logic        rx_valid;
  logic        rx_sol;
  logic        rx_sof;
  logic [9:0]  rx_velocity;
  logic [11:0] rx_power;
  logic [7:0]  rx_bmode;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  wire         tx_clk;
  wire         tx_valid;
  wire         tx_sol;
  wire         tx_sof;
  wire  [23:0] tx_rgb;
  wire         spi_miso;
  wire         irq;

  cfp_chip dut (
    .core_clk    (core_clk),
    .rx_clk      (rx_clk),
    .rx_valid    (rx_valid),
    .rx_sol      (rx_sol),
    .rx_sof      (rx_sof),
    .rx_velocity (rx_velocity),
    .rx_power    (rx_power),
    .rx_bmode    (rx_bmode),
    .tx_clk      (tx_clk),
    .tx_valid    (tx_valid),
    .tx_sol      (tx_sol),
    .tx_sof      (tx_sof),
    .tx_rgb      (tx_rgb),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .irq         (irq)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string test_name;
  string context_name;
  bit    failed;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s: %s (at %0.1f ns)", context_name, reason, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period;

  initial begin : core_clock
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = CORE_DEFAULT;
    #(CORE_PHASE);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Held low in test mode, where the link side runs on core_clk
  bit link_clock_held;

  initial begin : link_clock
    rx_clk = 1'b0;
    forever begin
      #(RX_PERIOD / 2.0);
      rx_clk = ~rx_clk & ~link_clock_held;
    end
  end

  // ==========================================================================
  // Register map
  // ==========================================================================

  function automatic logic [15:0] reset_value(input logic [6:0] address);
    case (address)
      ADDR_ID:               return 16'hCF01;
      ADDR_WIDTH:            return 16'd256;
      ADDR_HEIGHT:           return 16'd48;
      ADDR_PERSIST:          return 16'h4040;
      ADDR_TISSUE_THRESHOLD: return 16'd255;
      default:               return 16'h0000;
    endcase
  endfunction

  // Bits that read back as written; 0 for registers that are not RW
  function automatic logic [15:0] writable_bits(input logic [6:0] address);
    case (address)
      ADDR_CONTROL:          return 16'h0003;
      ADDR_WIDTH:            return 16'h01FF;
      ADDR_HEIGHT:           return 16'h07FF;
      ADDR_PERSIST:          return 16'hFFFF;
      ADDR_HOLD:             return 16'h003F;
      ADDR_POWER_THRESHOLD:  return 16'h0FFF;
      ADDR_WALL_THRESHOLD:   return 16'h03FF;
      ADDR_TISSUE_THRESHOLD: return 16'h00FF;
      ADDR_IRQ_ENABLE:       return 16'h002F;
      ADDR_CMAP_ADDR:        return 16'h00FF;
      ADDR_CMAP_RED:         return 16'h00FF;
      default:               return 16'h0000;
    endcase
  endfunction

  // ==========================================================================
  // SPI host
  // ==========================================================================

  // Every transfer runs in one engine process, in the order issued; callers
  // that block wait for their own transfer to finish.
  typedef struct {
    logic [63:0] bits;
    int          edges;
    int          id;
  } spi_request_t;

  spi_request_t spi_queue[$];
  int           spi_queued;
  int           spi_issued;
  int           spi_finished;
  logic [15:0]  spi_result[int];
  bit           spi_abort;
  realtime      spi_edge23_time;
  event         spi_edge23;

  function automatic int spi_issue(input logic [63:0] bits, input int edges);
    spi_request_t request;
    spi_issued++;
    request.bits  = bits;
    request.edges = edges;
    request.id    = spi_issued;
    spi_queue.push_back(request);
    spi_queued++;
    return spi_issued;
  endfunction

  task automatic spi_wait(input int id, output logic [15:0] data);
    wait (spi_finished >= id);
    data = spi_result.exists(id) ? spi_result[id] : 16'h0000;
    spi_result.delete(id);
  endtask

  // Shifts bits out MSB first, one per rising edge, and samples MISO just
  // before each rising edge, which is the value launched on the edge before.
  // spi_cs_n then stays high for the minimum gap. In test mode the SPI side
  // runs on core_clk, so every rising edge of core_clk with spi_cs_n low
  // counts, and bits are launched on its falling edges.
  initial begin : spi_engine
    spi_request_t request;
    logic [15:0]  read_data;
    bit           reading;
    spi_queued   = 0;
    spi_issued   = 0;
    spi_finished = 0;
    forever begin
      wait (spi_queued > 0);
      request   = spi_queue.pop_front();
      reading   = !request.bits[63];
      read_data = 16'hxxxx;
      if (!spi_abort) begin
        read_data = 16'h0000;
        if (test_mode) @(negedge core_clk);
        spi_cs_n  = 1'b0;
        spi_mosi  = request.bits[63];
        if (!test_mode) #(SPI_LEAD);
        for (int e = 0; e < request.edges; e++) begin
          if (spi_abort) begin
            read_data = 16'hxxxx;
            break;
          end
          if (reading && e < 16 && rst_n === 1'b1 && spi_miso !== 1'b0)
            fail($sformatf("spi_miso is %b before read data, edge %0d", spi_miso, e));
          if (reading && e >= 16 && e < 32)
            read_data[31 - e] = spi_miso;
          if (test_mode) @(posedge core_clk);
          else spi_sclk = 1'b1;
          if (e == 23) begin
            spi_edge23_time = $realtime;
            -> spi_edge23;
          end
          if (test_mode) @(negedge core_clk);
          else #(SPI_PERIOD / 2.0);
          spi_sclk = 1'b0;
          spi_mosi = (e < 63) ? request.bits[62 - e] : 1'b0;
          if (!test_mode) #(SPI_PERIOD / 2.0);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(SPI_GAP);
      end
      if (reading) spi_result[request.id] = read_data;
      spi_finished = request.id;
      spi_queued--;
    end
  end

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_wait(spi_issue({1'b1, address, data, 40'h0}, 24), unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_wait(spi_issue({1'b0, address, 56'h0}, 32), data);
  endtask

  task automatic spi_raw(input logic [63:0] bits, input int edges);
    logic [15:0] unused;
    spi_wait(spi_issue(bits, edges), unused);
  endtask

  task automatic spi_cut_write(input logic [6:0] address, input logic [15:0] data, input int edges);
    spi_raw({1'b1, address, data, 40'h0}, edges);
  endtask

  task automatic check_register(input logic [6:0] address, input logic [15:0] value,
                                input logic [15:0] mask, input string what);
    logic [15:0] data;
    spi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h",
                     what, address, data, value, mask));
  endtask

  task automatic wait_spi_idle();
    wait (spi_queued == 0);
  endtask

  function automatic void queue_write(input logic [6:0] address, input logic [15:0] data);
    void'(spi_issue({1'b1, address, data, 40'h0}, 24));
  endfunction

  // ==========================================================================
  // Receive link driver
  // ==========================================================================

  typedef enum int {ITEM_SAMPLE, ITEM_IDLE, ITEM_WRITE} item_kind_t;

  typedef struct {
    item_kind_t  kind;
    int          count;
    logic        sof;
    logic        sol;
    logic [9:0]  velocity;
    logic [11:0] power;
    logic [7:0]  bmode;
    logic [6:0]  address;
    logic [15:0] data;
  } link_item_t;

  link_item_t link_queue[$];
  int         link_pending;
  longint     samples_sent;
  realtime    last_sample_time;

  // Idle cycles: 0 drives rx_valid low, 1 drives random valid samples (only
  // while a reset is held), 2 drives random valid samples without rx_sof.
  int         garbage_mode;
  bit         garbage_on;

  task automatic drive_idle();
    logic [31:0] noise;
    noise       = $urandom;
    rx_valid    = (garbage_mode != 0);
    rx_sof      = (garbage_mode == 2) ? 1'b0 : noise[0];
    rx_sol      = noise[1];
    rx_velocity = noise[11:2];
    rx_power    = noise[23:12];
    rx_bmode    = noise[31:24];
  endtask

  task automatic drive_link_cycle();
    link_item_t item;
    #(RX_LAUNCH);
    while (link_pending > 0 && link_queue[0].kind == ITEM_WRITE) begin
      item = link_queue.pop_front();
      link_pending--;
      queue_write(item.address, item.data);
    end
    if (link_pending == 0) begin
      drive_idle();
    end else if (link_queue[0].kind == ITEM_IDLE) begin
      drive_idle();
      item = link_queue[0];
      if (item.count <= 1) begin
        void'(link_queue.pop_front());
        link_pending--;
      end else begin
        item.count   = item.count - 1;
        link_queue[0] = item;
      end
    end else begin
      item = link_queue.pop_front();
      link_pending--;
      rx_valid         = 1'b1;
      rx_sof           = item.sof;
      rx_sol           = item.sol;
      rx_velocity      = item.velocity;
      rx_power         = item.power;
      rx_bmode         = item.bmode;
      samples_sent     = samples_sent + 1;
      last_sample_time = $realtime;
    end
  endtask

  always @(posedge rx_clk) if (!test_mode) drive_link_cycle();
  always @(posedge core_clk) if (test_mode) drive_link_cycle();

  function automatic link_item_t blank_item(input item_kind_t kind);
    link_item_t item;
    item.kind     = kind;
    item.count    = 0;
    item.sof      = 1'b0;
    item.sol      = 1'b0;
    item.velocity = 10'h000;
    item.power    = 12'h000;
    item.bmode    = 8'h00;
    item.address  = 7'h00;
    item.data     = 16'h0000;
    return item;
  endfunction

  function automatic void push_sample(input logic sof, input logic sol, input logic [9:0] velocity,
                                      input logic [11:0] power, input logic [7:0] bmode);
    link_item_t item;
    item          = blank_item(ITEM_SAMPLE);
    item.sof      = sof;
    item.sol      = sol;
    item.velocity = velocity;
    item.power    = power;
    item.bmode    = bmode;
    link_queue.push_back(item);
    link_pending++;
  endfunction

  function automatic void push_idle(input int count);
    link_item_t item;
    if (count <= 0) return;
    item       = blank_item(ITEM_IDLE);
    item.count = count;
    link_queue.push_back(item);
    link_pending++;
  endfunction

  function automatic void push_queued_write(input logic [6:0] address, input logic [15:0] data);
    link_item_t item;
    item         = blank_item(ITEM_WRITE);
    item.address = address;
    item.data    = data;
    link_queue.push_back(item);
    link_pending++;
  endfunction

  function automatic void purge_link();
    link_queue.delete();
    link_pending = 0;
  endfunction

  task automatic wait_link_idle();
    wait (link_pending == 0);
    wait_spi_idle();
  endtask

  // ==========================================================================
  // Transmit link monitor and scoreboard
  // ==========================================================================

  // Required pixels must arrive. Cuttable pixels may be lost to a reset that
  // the bench applies; without one they are required. A whole group is a
  // frame that must arrive complete or not at all.
  typedef enum int {PIXEL_REQUIRED, PIXEL_CUTTABLE, PIXEL_WHOLE} pixel_kind_t;

  typedef struct {
    logic        sof;
    logic        sol;
    logic [23:0] rgb;
    logic [23:0] other;
    pixel_kind_t kind;
    int          group;
    int          line;
  } pixel_t;

  pixel_t  expected[$];
  int      required_pending;
  int      whole_group;
  int      next_group;
  int      whole_seen;
  longint  pixels_received;
  longint  pixels_matched;
  realtime last_pixel_time;
  bit      monitor_on;

  // Workload box
  int      box_pixels;
  bit      box_done;
  realtime box_first;
  realtime box_last;

  function automatic void push_expected(input logic sof, input logic sol, input logic [23:0] rgb,
                                        input logic [23:0] other, input pixel_kind_t kind,
                                        input int group, input int line);
    pixel_t pixel;
    pixel.sof   = sof;
    pixel.sol   = sol;
    pixel.rgb   = rgb;
    pixel.other = other;
    pixel.kind  = kind;
    pixel.group = group;
    pixel.line  = line;
    expected.push_back(pixel);
    if (kind != PIXEL_CUTTABLE) required_pending++;
  endfunction

  function automatic void pop_expected();
    if (expected[0].kind != PIXEL_CUTTABLE) required_pending--;
    void'(expected.pop_front());
  endfunction

  function automatic void drop_group(input int group);
    while (expected.size() > 0 && expected[0].group == group) pop_expected();
  endfunction

  function automatic string describe(input pixel_t pixel);
    string text;
    text = $sformatf("sof %0d sol %0d rgb %06h", pixel.sof, pixel.sol, pixel.rgb);
    if (pixel.other !== pixel.rgb) text = {text, $sformatf(" or %06h", pixel.other)};
    if (pixel.line > 0) text = {text, $sformatf(" (expect line %0d)", pixel.line)};
    return text;
  endfunction

  // Bits of tx_rgb that carry pixels; in test mode 3:0 are scan outputs
  logic [23:0] rgb_mask;

  function automatic bit pixel_matches(input pixel_t want, input logic sof, input logic sol,
                                       input logic [23:0] rgb);
    return sof === want.sof && sol === want.sol &&
           ((rgb & rgb_mask) === (want.rgb & rgb_mask) || (rgb & rgb_mask) === (want.other & rgb_mask));
  endfunction

  function automatic void track_box(input logic sof);
    if (box_done) return;
    if (sof) begin
      box_pixels = 0;
      box_first  = $realtime;
    end
    box_pixels++;
    if (box_pixels == BOX_SAMPLES) begin
      box_done = 1'b1;
      box_last = $realtime;
    end
  endfunction

  function automatic void take_pixel(input logic sof, input logic sol, input logic [23:0] rgb);
    pixel_t want;
    string  note;
    pixels_received++;
    last_pixel_time = $realtime;
    track_box(sof);
    while (1) begin
      if (expected.size() == 0) begin
        fail($sformatf("extra pixel %0d: sof %0d sol %0d rgb %06h", pixels_matched, sof, sol, rgb));
        return;
      end
      want = expected[0];
      if (want.kind == PIXEL_WHOLE && want.group != whole_group) begin
        if (pixel_matches(want, sof, sol, rgb)) begin
          whole_group = want.group;
          whole_seen++;
          pixels_matched++;
          pop_expected();
          return;
        end
        drop_group(want.group);
        continue;
      end
      if (!pixel_matches(want, sof, sol, rgb)) begin
        note = (want.kind == PIXEL_WHOLE) ? ", in a frame received in part" : "";
        fail($sformatf("pixel %0d is sof %0d sol %0d rgb %06h, expected %s%s", pixels_matched,
                       sof, sol, rgb, describe(want), note));
        return;
      end
      pixels_matched++;
      pop_expected();
      return;
    end
  endfunction

  // Output cut by a reset
  function automatic void cut_expected(input string reason);
    while (expected.size() > 0) begin
      if (expected[0].kind == PIXEL_REQUIRED || expected[0].group == whole_group)
        fail($sformatf("pixel %0d missing at %s, expected %s", pixels_matched, reason, describe(expected[0])));
      pop_expected();
    end
  endfunction

  function automatic void check_all_received(input string what);
    while (expected.size() > 0) begin
      if (expected[0].kind == PIXEL_WHOLE && expected[0].group != whole_group) begin
        drop_group(expected[0].group);
      end else begin
        fail($sformatf("%s: pixel %0d missing, expected %s (%0d still due)", what, pixels_matched,
                       describe(expected[0]), expected.size()));
        return;
      end
    end
  endfunction

  // Link clock phase. tx_clk is a forwarded copy of rx_clk, so it rises less
  // than half a period after rx_clk. An edge in the same time step as the
  // reference edge may be seen first, so a full period counts as zero.
  realtime rx_rise_time;
  realtime tx_rise_time;

  function automatic real since(input realtime edge_time);
    real elapsed;
    elapsed = $realtime - edge_time;
    return (elapsed > RX_PERIOD - 0.01) ? elapsed - RX_PERIOD : elapsed;
  endfunction

  always @(posedge rx_clk) rx_rise_time = $realtime;

  // Transmit outputs launched from tx_clk alone. Simulation has no delays, so
  // every change must fall in the time step of a rising edge of tx_clk, whose
  // event may be taken before or after the change. A change left unmatched
  // fails at the next falling edge. Only rst_n is asynchronous; the soft reset
  // gets no exception, since it must also reach the outputs on an edge.
  realtime     off_edge_time;
  bit          off_edge_pending;
  logic [26:0] tx_word;

  always @(posedge tx_clk) begin : tx_clock_watch
    tx_rise_time = $realtime;
    if (off_edge_pending && off_edge_time == $realtime) off_edge_pending = 1'b0;
    if (monitor_on && !test_mode && since(rx_rise_time) >= RX_PERIOD / 2.0)
      fail($sformatf("tx_clk rises %0.2f ns after rx_clk", since(rx_rise_time)));
  end

  always @(tx_valid or tx_sol or tx_sof or tx_rgb) begin : tx_output_watch
    if ({tx_valid, tx_sol, tx_sof, tx_rgb & rgb_mask} !== tx_word) begin
      tx_word = {tx_valid, tx_sol, tx_sof, tx_rgb & rgb_mask};
      if (monitor_on && rst_n === 1'b1 && $realtime != tx_rise_time && !off_edge_pending) begin
        off_edge_pending = 1'b1;
        off_edge_time    = $realtime;
      end
    end
  end

  always @(negedge tx_clk) begin : tx_edge_check
    if (off_edge_pending)
      fail($sformatf("transmit outputs change %0.3f ns after a rising edge of tx_clk, not on it (tx_valid %b)",
                     off_edge_time - tx_rise_time + (tx_rise_time > off_edge_time ? RX_PERIOD : 0.0), tx_valid));
  end

  // Sampled mid-cycle, where the data launched on the rising edge is stable
  always @(negedge tx_clk) begin : tx_monitor
    if (monitor_on) begin
      if ($isunknown(tx_valid))
        fail("tx_valid is unknown");
      else if (tx_valid)
        take_pixel(tx_sof, tx_sol, tx_rgb);
      else if (tx_sof !== 1'b0 || tx_sol !== 1'b0 || (tx_rgb & rgb_mask) !== 24'h0)
        fail($sformatf("tx_sof %b, tx_sol %b, tx_rgb %06h while tx_valid is low", tx_sof, tx_sol, tx_rgb));
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit first_reset_done;
  bit reset_checked;

  // Control outputs stay inactive and known while rst_n is low. They are
  // sampled on clock edges: a process that waits on rst_n itself and then
  // delays hides the reset edges from the sign-off reset probe.
  function automatic void check_quiet();
    if (tx_valid !== 1'b0 || tx_sol !== 1'b0 || tx_sof !== 1'b0 || irq !== 1'b0 || spi_miso !== 1'b0)
      fail($sformatf("in reset: tx_valid %b tx_sol %b tx_sof %b irq %b spi_miso %b",
                     tx_valid, tx_sol, tx_sof, irq, spi_miso));
  endfunction

  always @(negedge rx_clk) if (reset_checked && rst_n === 1'b0) check_quiet();
  always @(negedge core_clk) if (reset_checked && rst_n === 1'b0) check_quiet();

  task automatic hold_reset(input real settle);
    rst_n = 1'b0;
    fork
      begin
        #(settle);
        if (rst_n === 1'b0) begin
          check_quiet();
          reset_checked = 1'b1;
        end
      end
    join_none
  endtask

  logic [7:0]  tissue_in_force;
  logic [15:0] control_in_force;

  task automatic assert_reset();
    spi_abort        = 1'b1;
    hold_reset(first_reset_done ? 1.0 : 30.0);
    tissue_in_force  = 8'd255;
    control_in_force = 16'h0000;
    purge_link();
    if (garbage_on) garbage_mode = 1;
    fork
      begin
        #(1.0);
        cut_expected("rst_n");
      end
    join_none
  endtask

  task automatic release_reset();
    rst_n         = 1'b1;
    reset_checked = 1'b0;
    spi_abort     = 1'b0;
    if (garbage_on && link_pending == 0) garbage_mode = 2;
  endtask

  // Returns at the first moment an SPI transfer may start
  task automatic pulse_reset(input real low_time);
    assert_reset();
    #(low_time);
    release_reset();
    #(SPI_GAP);
  endtask

  task automatic soft_reset_enter();
    fork
      spi_write(ADDR_CONTROL, control_in_force | SOFT_RESET);
      begin
        @(spi_edge23);
        purge_link();
        #(SOFT_SETTLE);
        cut_expected("soft reset");
        if (garbage_on) garbage_mode = 1;
      end
    join
  endtask

  task automatic soft_reset_leave();
    if (garbage_on) garbage_mode = 2;
    spi_write(ADDR_CONTROL, control_in_force);
  endtask

  // Held for the time between two SPI writes, its minimum
  task automatic soft_reset_pulse();
    soft_reset_enter();
    soft_reset_leave();
  endtask

  // From a random start the SPI transfer reset (spi_cs_n high) may already be
  // asserted, and event simulation applies an asynchronous reset only on its
  // edge. spi_cs_n therefore starts low for 1 ns and rises before rst_n falls.
  task automatic power_up();
    rst_n    = 1'b1;
    spi_cs_n = 1'b0;
    #(1.0);
    spi_cs_n = 1'b1;
    #(4.0);
    assert_reset();
    #(200.0);
    release_reset();
    first_reset_done = 1'b1;
    monitor_on       = 1'b1;
    #(SPI_GAP);
  endtask

  // ==========================================================================
  // Probe frames
  // ==========================================================================

  // Frame sizes are passed in variables set at run time. Constant sizes let
  // the compiler unroll the sample loops at every call site, and the bench
  // then takes minutes to build.
  int probe_width;
  int probe_height;
  int filler_frames;
  int full_width;
  int full_height;

  // Velocities 1 to 3 at high power keep every filtered and persisted
  // velocity inside color-map entry 128, so a color pixel is that entry
  // (PROBE_COLOR once loaded) and any other pixel is gray. The output then
  // follows from the input alone.
  logic [23:0] probe_color;

  function automatic logic [23:0] probe_pixel(input logic [7:0] bmode, input bit color_shown);
    return (color_shown && bmode <= tissue_in_force) ? probe_color : {bmode, bmode, bmode};
  endfunction

  function automatic void push_probe_frame(input int width, input int height, input pixel_kind_t kind,
                                           input bit checked, input logic [7:0] first_bmode,
                                           input int power, input bit color_shown);
    int          group;
    logic [7:0]  bmode;
    logic [11:0] level;
    logic [23:0] rgb;
    bit          sof;
    bit          sol;
    garbage_mode = 0;
    group = next_group++;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        sof   = (x == 0 && y == 0);
        sol   = (x == 0);
        bmode = (sof && first_bmode != 0) ? first_bmode : 8'($urandom_range(255, 1));
        level = (power == RANDOM_POWER) ? 12'($urandom_range(4095, 2048)) : 12'(power);
        push_sample(sof, sol, 10'($urandom_range(3, 1)), level, bmode);
        rgb = probe_pixel(bmode, color_shown);
        if (checked) push_expected(sof, sol, rgb, rgb, kind, group, 0);
      end
    end
  endfunction

  // Checked frame and the filler that pushes its tail out
  function automatic void push_probe(input bit filler_required);
    push_probe_frame(probe_width, probe_height, PIXEL_REQUIRED, 1'b1, 8'd0, RANDOM_POWER, 1'b1);
    repeat (filler_frames)
      push_probe_frame(probe_width, probe_height, filler_required ? PIXEL_REQUIRED : PIXEL_CUTTABLE,
                       1'b1, 8'd0, RANDOM_POWER, 1'b1);
  endfunction

  task automatic wait_required_within(input string what, input real limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (required_pending > 0) begin
      if ($realtime > deadline)
        fail($sformatf("%s: %0d pixels still due after %0.0f ns", what, required_pending, limit));
      #(100.0);
    end
  endtask

  task automatic wait_required(input string what);
    wait_required_within(what, PROBE_LIMIT);
  endtask

  // Drain past the idle flush
  task automatic drain(input string what, input real minimum);
    realtime start;
    wait_link_idle();
    start = $realtime;
    while ($realtime - start < minimum || $realtime - last_pixel_time < QUIET_TIME) #(1000.0);
    check_all_received(what);
  endtask

  task automatic program_probe();
    spi_write(ADDR_WIDTH, 16'(PROBE_WIDTH));
    spi_write(ADDR_HEIGHT, 16'(PROBE_HEIGHT));
    spi_write(ADDR_TISSUE_THRESHOLD, {8'h00, PROBE_TISSUE});
    tissue_in_force = PROBE_TISSUE;
  endtask

  task automatic load_probe_color();
    spi_write(ADDR_CMAP_ADDR, {8'h00, PROBE_ENTRY});
    spi_write(ADDR_CMAP_RED, {8'h00, PROBE_COLOR[23:16]});
    spi_write(ADDR_CMAP_GREEN_BLUE, PROBE_COLOR[15:0]);
  endtask

  // Register access at the minimum time after rst_n, then a short frame.
  // TISSUE_THRESHOLD keeps its reset value, so every probe pixel is in color.
  task automatic check_after_rst_n(input string what);
    spi_write(ADDR_WIDTH, 16'(PROBE_WIDTH));
    spi_write(ADDR_HEIGHT, 16'(PROBE_HEIGHT));
    check_register(ADDR_HOLD, 16'h0000, 16'hFFFF, what);
    check_register(ADDR_STATUS, 16'h0000, ERROR_BITS, what);
    push_probe(1'b0);
    wait_required(what);
  endtask

  // ==========================================================================
  // Test cases from the reference model
  // ==========================================================================

  function automatic int count_words(input string text);
    int  words;
    bit  in_word;
    byte c;
    words  = 0;
    in_word = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      c = text.getc(i);
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        in_word = 1'b0;
      end else if (!in_word) begin
        in_word = 1'b1;
        words++;
      end
    end
    return words;
  endfunction

  int case_total;

  task automatic load_expect(input string name);
    int          file;
    int          line_number;
    int          found;
    int          sof;
    int          sol;
    logic [23:0] rgb;
    logic [23:0] other;
    string       line;
    file = $fopen({"tests/cases/", name, ".expect"}, "r");
    if (file == 0) fail({"cannot open tests/cases/", name, ".expect"});
    line_number = 0;
    case_total  = -1;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() < 1 || line.getc(0) == "#" || count_words(line) == 0) continue;
      if (line.getc(0) == "P") begin
        if (count_words(line) == 5) begin
          found = $sscanf(line, "P %d %d %h %h", sof, sol, rgb, other);
        end else begin
          found = $sscanf(line, "P %d %d %h", sof, sol, rgb);
          other = rgb;
        end
        if (found < 3) fail($sformatf("%s.expect line %0d cannot be read", name, line_number));
        push_expected(sof[0], sol[0], rgb, other, PIXEL_REQUIRED, 0, line_number);
      end else if (line.getc(0) == "N") begin
        found = $sscanf(line, "N %d", case_total);
      end else begin
        fail($sformatf("%s.expect line %0d is not understood", name, line_number));
      end
    end
    $fclose(file);
    if (case_total >= 0 && case_total != expected.size())
      fail($sformatf("%s.expect gives N %0d but holds %0d pixels", name, case_total, expected.size()));
  endtask

  // Replays a case from rst_n. Blocking SPI operations wait for the link to
  // drain and keep it idle; queued writes ride in the link stream.
  task automatic run_case(input string name);
    int          file;
    int          line_number;
    int          found;
    int          sof;
    int          sol;
    int          count;
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] mask;
    logic [15:0] value;
    logic [15:0] velocity;
    logic [15:0] power;
    logic [15:0] bmode;
    longint      first_pixel;
    string       line;
    string       command;

    context_name = name;
    pulse_reset(200.0);
    #(1000.0);
    first_pixel = pixels_received;
    load_expect(name);
    file = $fopen({"tests/cases/", name, ".stim"}, "r");
    if (file == 0) fail({"cannot open tests/cases/", name, ".stim"});
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() < 1 || line.getc(0) == "#" || count_words(line) == 0) continue;
      command = line.substr(0, 0);
      case (command)
        "S": begin
          found = $sscanf(line, "S %d %d %h %h %h", sof, sol, velocity, power, bmode);
          if (found != 5) fail($sformatf("%s.stim line %0d cannot be read", name, line_number));
          push_sample(sof[0], sol[0], velocity[9:0], power[11:0], bmode[7:0]);
        end
        "I": begin
          found = $sscanf(line, "I %d", count);
          push_idle(count);
        end
        "A": begin
          found = $sscanf(line, "A %h %h", address, data);
          push_queued_write(address[6:0], data);
        end
        "W": begin
          found = $sscanf(line, "W %h %h", address, data);
          wait_link_idle();
          spi_write(address[6:0], data);
        end
        "R": begin
          found = $sscanf(line, "R %h %h %h", address, data, mask);
          if (found != 3) fail($sformatf("%s.stim line %0d cannot be read", name, line_number));
          wait_link_idle();
          spi_read(address[6:0], value);
          if ((value & mask) !== data)
            fail($sformatf("%s.stim line %0d: register %02h reads %04h, expected %04h under mask %04h",
                           name, line_number, address[6:0], value, data, mask));
        end
        "E": break;
        default: fail($sformatf("%s.stim line %0d is not understood", name, line_number));
      endcase
    end
    $fclose(file);
    drain(name, DRAIN_TIME);
    if (case_total >= 0 && pixels_received - first_pixel != longint'(case_total))
      fail($sformatf("%0d pixels received, expected %0d", pixels_received - first_pixel, case_total));
    $display("case %s: %0d pixels match", name, pixels_received - first_pixel);
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  // Peak window for power. The second frame of the case follows the first
  // back to back at link rate with persistence on, and blends with it. The
  // window opens when that frame's first pixel is launched on tx_clk, so the
  // whole pipeline holds it, and closes at the rx_clk edge that captures its
  // last sample. Both links must carry a pixel on every cycle in between.
  localparam int PEAK_FRAME = 2;

  realtime peak_start;
  realtime peak_end;
  bit      peak_found;

  task automatic watch_peak();
    int     frames_in;
    int     frames_out;
    longint samples;
    longint gaps;
    bit     input_done;

    frames_in  = 0;
    frames_out = 0;
    samples    = 0;
    gaps       = 0;
    input_done = 1'b0;
    fork
      begin
        while (frames_in < PEAK_FRAME) begin
          @(posedge rx_clk);
          if (rx_valid === 1'b1 && rx_sof === 1'b1) frames_in++;
        end
        samples = 1;
        do begin
          peak_end = $realtime;
          @(posedge rx_clk);
          if (rx_valid === 1'b1 && rx_sof !== 1'b1) samples++;
        end while (rx_valid === 1'b1 && rx_sof !== 1'b1);
        input_done = 1'b1;
      end
      begin
        while (frames_out < PEAK_FRAME) begin
          @(negedge tx_clk);
          if (tx_valid === 1'b1 && tx_sof === 1'b1) frames_out++;
        end
        peak_start = tx_rise_time;
        while (!input_done) begin
          @(negedge tx_clk);
          if (tx_valid !== 1'b1 && !input_done) gaps++;
        end
      end
    join
    if (samples != longint'(BOX_SAMPLES))
      fail($sformatf("frame %0d of the workload holds %0d gapless samples, not %0d", PEAK_FRAME, samples, BOX_SAMPLES));
    if (gaps != 0)
      fail($sformatf("%0d transmit gaps in the peak window", gaps));
    if (peak_end <= peak_start)
      fail("the peak window is empty");
    peak_found = 1'b1;
  endtask

  task automatic test_workload();
    real figure;
    fork
      watch_peak();
    join_none
    run_case("workload");
    context_name = "workload";
    if (!box_done) fail($sformatf("no box of %0d pixels was sent", BOX_SAMPLES));
    figure = BOX_SAMPLES * 1000.0 / (box_last - box_first + RX_PERIOD);
    $display("FIGURE throughput_msps %0.2f", figure);
    if (figure < 99.995) fail($sformatf("throughput %0.2f MS/s is below 100.00", figure));
    if (!peak_found) fail("no peak window was seen");
    $display("FIGURE peak_start_ns %0.1f", peak_start);
    $display("FIGURE peak_end_ns %0.1f", peak_end);
  endtask

  // ==========================================================================
  // Malformed frames
  // ==========================================================================

  // Pixel i of a malformed frame is sent only when i + (T - 1)/2 x W + 2 is
  // below the index of the offending sample. The offending sample misses
  // rx_sol at column 0, and elsewhere carries rx_sol or rx_sof and rx_sol.
  function automatic void push_malformed_frame(input int offending);
    int          group;
    int          lead;
    logic [7:0]  bmode;
    logic [23:0] rgb;
    bit          sof;
    bit          sol;
    group = next_group++;
    lead  = (LATERAL_TAPS - 1) / 2 * probe_width + 2;
    for (int i = 0; i < offending; i++) begin
      sof   = (i == 0);
      sol   = (i % probe_width == 0);
      bmode = sof ? 8'd203 : 8'($urandom_range(255, 1));
      push_sample(sof, sol, 10'($urandom_range(3, 1)), 12'($urandom_range(4095, 2048)), bmode);
      rgb = probe_pixel(bmode, 1'b1);
      if (i + lead < offending) push_expected(sof, sol, rgb, rgb, PIXEL_REQUIRED, group, 0);
    end
    sol = (offending % probe_width != 0);
    sof = sol && (offending % 3 == 0);
    push_sample(sof, sol, 10'd2, 12'h800, 8'd210);
  endfunction

  // A complete frame, then one that fails at each index in turn
  task automatic test_malformed();
    context_name = "malformed frames";
    pulse_reset(RESET_MIN);
    load_probe_color();
    program_probe();
    for (int offending = 1; offending < probe_width * probe_height; offending++) begin
      push_probe_frame(probe_width, probe_height, PIXEL_REQUIRED, 1'b1, 8'd204, RANDOM_POWER, 1'b1);
      push_malformed_frame(offending);
      wait_link_idle();
      wait_required($sformatf("frame failing at sample %0d", offending));
      check_register(ADDR_STATUS, LINK_ERROR, ERROR_BITS, $sformatf("frame failing at sample %0d", offending));
      spi_write(ADDR_STATUS, LINK_ERROR);
    end
    drain("malformed frames", PROBE_DRAIN);
  endtask

  // ==========================================================================
  // Sent part of a malformed frame after an idle link
  // ==========================================================================

  // Malformed frames of 16 x 4 with the link idle after the offending
  // sample, so no later sample pushes the sent part out. Each due pixel must
  // reach the pins within the flush, which ends 16/15 L + 64 core cycles after
  // the offending sample (Dibber-CFP interface, section 3.2).
  localparam int TAIL_WIDTH   = 16;
  localparam int TAIL_HEIGHT  = 4;
  localparam int TAIL_IDLE    = 5000;
  localparam int TAIL_LEAD    = (LATERAL_TAPS - 1) / 2 * TAIL_WIDTH + 2;
  localparam int TAIL_LATENCY = (LATERAL_TAPS - 1) / 2 * TAIL_WIDTH + 20;

  typedef struct {
    int offending;
    bit sof;
    bit sol;
  } tail_case_t;

  // The offending sample carries rx_sof or rx_sol where neither is allowed.
  // The sent parts end at columns 2, 0 and 1 of line 0, and 0, 1, 2 and 0 of
  // lines 1 and 2.
  function automatic void push_tail_frame(input tail_case_t tail);
    int         group;
    logic [7:0] bmode;
    bit         sof;
    bit         sol;
    group = next_group++;
    for (int i = 0; i < tail.offending; i++) begin
      sof   = (i == 0);
      sol   = (i % TAIL_WIDTH == 0);
      bmode = 8'($urandom_range(255, 1));
      push_sample(sof, sol, 10'($urandom_range(3, 1)), 12'($urandom_range(4095, 2048)), bmode);
      if (i + TAIL_LEAD < tail.offending)
        push_expected(sof, sol, probe_pixel(bmode, 1'b1), probe_pixel(bmode, 1'b1), PIXEL_REQUIRED, group, 0);
    end
    push_sample(tail.sof, tail.sol, 10'd2, 12'h800, 8'd210);
    push_idle(TAIL_IDLE);
  endfunction

  task automatic test_flush_tail();
    tail_case_t cases[$];
    longint     target;
    int         due;
    realtime    offending_time;
    realtime    deadline;
    real        flush_bound;
    string      what;

    context_name = "flush tail";
    cases = '{'{21, 1'b1, 1'b0}, '{19, 1'b0, 1'b1}, '{20, 1'b1, 1'b1}, '{35, 1'b1, 1'b0},
              '{36, 1'b0, 1'b1}, '{37, 1'b1, 1'b1}, '{51, 1'b1, 1'b0}};
    flush_bound  = (16.0 / 15.0 * TAIL_LATENCY + 64.0) * core_period;
    probe_width  = TAIL_WIDTH;
    probe_height = TAIL_HEIGHT;
    spi_write(ADDR_WIDTH, 16'(probe_width));
    spi_write(ADDR_HEIGHT, 16'(probe_height));
    spi_write(ADDR_TISSUE_THRESHOLD, {8'h00, PROBE_TISSUE});
    tissue_in_force = PROBE_TISSUE;
    load_probe_color();
    spi_write(ADDR_STATUS, EVENT_BITS);

    foreach (cases[c]) begin
      what        = $sformatf("frame failing at sample %0d", cases[c].offending);
      due         = cases[c].offending - TAIL_LEAD;
      target      = samples_sent + cases[c].offending + 1;
      push_tail_frame(cases[c]);

      // Due pixels within the flush
      wait (samples_sent >= target);
      offending_time = last_sample_time - RX_LAUNCH + RX_PERIOD;
      deadline       = offending_time + flush_bound;
      while (required_pending > 0) begin
        if ($realtime > deadline)
          fail($sformatf("%s: %0d of its %0d due pixels not sent %0.1f ns after the offending sample",
                         what, required_pending, due, flush_bound));
        #(1.0);
      end
      $display("%s: pixels 0 to %0d sent, the last %0.1f ns after the offending sample (bound %0.1f ns)",
               what, due - 1, last_pixel_time - offending_time, flush_bound);

      // Nothing more while the link stays idle
      wait_link_idle();
      check_register(ADDR_STATUS, LINK_ERROR, ERROR_BITS, what);
      spi_write(ADDR_STATUS, LINK_ERROR);
    end

    // A whole frame afterwards
    push_probe_frame(probe_width, probe_height, PIXEL_REQUIRED, 1'b1, 8'd0, RANDOM_POWER, 1'b1);
    drain("frame after the malformed frames", PROBE_DRAIN);
    check_register(ADDR_STATUS, FRAME_DONE, EVENT_BITS, "frame after the malformed frames");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic test_resets();
    longint      target;
    real         offset;
    int          whole_before;
    int          accepted;
    logic [15:0] unused;
    string       what;
    string       outcome;

    context_name = "resets";
    garbage_on   = 1'b1;
    garbage_mode = 2;
    load_probe_color();
    program_probe();
    push_probe(1'b0);
    wait_required("first probe");

    // rst_n in each cycle of an SPI write and of its crossing into the core
    for (int k = 0; k < 26; k++) begin
      what   = $sformatf("rst_n at SPI cycle %0d of a write", k);
      offset = SPI_LEAD + k * SPI_PERIOD + $urandom_range(39);
      fork
        spi_write(ADDR_HOLD, 16'h002A);
        begin
          #(offset);
          assert_reset();
          #(RESET_MIN);
          release_reset();
        end
      join
      #(SPI_GAP);
      check_after_rst_n(what);
    end

    // rst_n in each cycle of a read from its request at edge 7 to its data
    // at edge 16, while the read value crosses back from the core
    for (int k = 6; k < 17; k++) begin
      what   = $sformatf("rst_n at SPI cycle %0d of a read", k);
      offset = SPI_LEAD + k * SPI_PERIOD + $urandom_range(39);
      fork
        spi_read(ADDR_ID, unused);
        begin
          #(offset);
          assert_reset();
          #(RESET_MIN);
          release_reset();
        end
      join
      #(SPI_GAP);
      check_after_rst_n(what);
    end

    // rst_n in each link cycle around a sample crossing the input FIFO,
    // with output words crossing the output FIFO at the same time
    for (int k = 0; k < 16; k++) begin
      what   = $sformatf("rst_n at link cycle %0d after a sample", k);
      target = samples_sent + 20;
      wait (samples_sent >= target);
      #(k * RX_PERIOD + $urandom_range(9));
      pulse_reset(RESET_MIN);
      check_after_rst_n(what);
    end

    // Soft reset at its minimum length in each link cycle around a sample
    for (int k = 0; k < 16; k++) begin
      what   = $sformatf("soft reset at link cycle %0d after a sample", k);
      target = samples_sent + 10;
      wait (samples_sent >= target);
      #(k * RX_PERIOD + $urandom_range(9));
      soft_reset_pulse();
      spi_write(ADDR_HOLD, 16'(k + 1));
      check_register(ADDR_HOLD, 16'(k + 1), 16'hFFFF, what);
      push_probe(1'b0);
      wait_required(what);
    end

    // A frame whose rx_sof arrives k link cycles after the soft reset ends
    // is received whole or dropped whole, and received once the window is past
    accepted = 0;
    for (int k = 0; k < 24; k++) begin
      what = $sformatf("frame %0d link cycles after soft reset", k);
      whole_before = whole_seen;
      fork
        soft_reset_pulse();
        begin
          @(spi_edge23);
          @(spi_edge23);
          repeat (k + 1) @(posedge rx_clk);
          push_probe_frame(probe_width, probe_height, k >= 22 ? PIXEL_REQUIRED : PIXEL_WHOLE,
                           1'b1, 8'd201, RANDOM_POWER, 1'b1);
          push_probe_frame(probe_width, probe_height, PIXEL_REQUIRED, 1'b1, 8'd202, RANDOM_POWER, 1'b1);
          repeat (filler_frames)
            push_probe_frame(probe_width, probe_height, PIXEL_CUTTABLE, 1'b1, 8'd0, RANDOM_POWER, 1'b1);
        end
      join
      wait_required(what);
      if (whole_seen != whole_before) accepted++;
    end
    $display("frames right after soft reset: %0d of 22 in the window received whole, the rest dropped", accepted);

    // A full-size frame whose rx_sof arrives in the first link cycle after
    // rst_n, with an SPI write and read at the minimum time. Its first
    // sample is launched 1 ns before rst_n rises.
    what = "frame in the first link cycle after rst_n";
    context_name = what;
    whole_before = whole_seen;
    assert_reset();
    #(RESET_MIN);
    @(posedge rx_clk);
    push_probe_frame(full_width, full_height, PIXEL_WHOLE, 1'b1, 8'd0, RANDOM_POWER, 1'b1);
    #(RX_LAUNCH + 1.0);
    release_reset();
    #(SPI_GAP);
    spi_write(ADDR_HOLD, 16'h002A);
    check_register(ADDR_HOLD, 16'h002A, 16'hFFFF, what);
    drain(what, DRAIN_TIME);
    outcome = (whole_seen != whole_before) ? "received whole" : "dropped whole";
    $display("frame in the first link cycle after rst_n: %s", outcome);
    context_name = "resets";
    spi_write(ADDR_HOLD, 16'h0000);
    program_probe();
    push_probe(1'b0);
    wait_required("probe after full-size frames");

    // rst_n, soft reset and spi_cs_n together at their minimum lengths
    what = "rst_n, soft reset and spi_cs_n together";
    soft_reset_enter();
    fork
      spi_cut_write(ADDR_HOLD, 16'h003F, 10);
      begin
        @(posedge spi_cs_n);
        assert_reset();
        #(RESET_MIN);
        release_reset();
      end
    join
    #(SPI_GAP);
    check_after_rst_n(what);
    check_register(ADDR_CONTROL, 16'h0000, 16'hFFFF, what);

    // spi_cs_n raised mid-transfer while the link runs
    what = "spi_cs_n raised mid-transfer";
    spi_write(ADDR_HOLD, 16'h0015);
    push_probe(1'b1);
    target = samples_sent + 30;
    wait (samples_sent >= target);
    for (int i = 0; i < 3; i++) spi_cut_write(ADDR_HOLD, 16'h002A, $urandom_range(22, 1));
    check_register(ADDR_HOLD, 16'h0015, 16'hFFFF, what);
    drain(what, PROBE_DRAIN);
  endtask

  // ==========================================================================
  // Soft reset against the transmit clock
  // ==========================================================================

  // Gapless 256 x 16 frames. Each round lets one frame leave whole while the
  // next streams, then sets and clears the soft reset bit. The SPI write
  // starts on a core_clk edge at a new phase of tx_clk in each round, so the
  // reset reaches the core at a different point of the link cycle. The edge
  // monitor of the transmit outputs makes the main check.
  localparam int  EDGE_WIDTH   = 256;
  localparam int  EDGE_HEIGHT  = 16;
  localparam int  EDGE_ROUNDS  = 8;
  localparam real EDGE_SETTLE  = 300.0;
  localparam real EDGE_RESTART = 400.0;
  localparam real FRAME_LIMIT  = 60000.0;

  task automatic test_soft_reset_edges();
    longint first_pixel;
    real    phase;
    real    started;
    string  what;

    context_name = "soft reset edges";
    probe_width  = EDGE_WIDTH;
    probe_height = EDGE_HEIGHT;
    spi_write(ADDR_WIDTH, 16'(probe_width));
    spi_write(ADDR_HEIGHT, 16'(probe_height));
    spi_write(ADDR_TISSUE_THRESHOLD, {8'h00, PROBE_TISSUE});
    tissue_in_force = PROBE_TISSUE;
    load_probe_color();
    spi_write(ADDR_STATUS, EVENT_BITS);

    for (int k = 0; k < EDGE_ROUNDS; k++) begin
      what = $sformatf("soft reset round %0d", k);
      push_probe_frame(probe_width, probe_height, PIXEL_REQUIRED, 1'b1, 8'd0, RANDOM_POWER, 1'b1);
      push_probe_frame(probe_width, probe_height, PIXEL_CUTTABLE, 1'b1, 8'd0, RANDOM_POWER, 1'b1);
      wait_required_within(what, FRAME_LIMIT);
      first_pixel = pixels_received;

      // Core edge at the chosen phase; the phase moves by 0.29 ns a core cycle
      phase = (k + 0.5) * RX_PERIOD / EDGE_ROUNDS;
      do @(posedge core_clk);
      while (since(tx_rise_time) < phase || since(tx_rise_time) >= phase + 0.3);
      started = since(tx_rise_time);

      // Samples keep coming until the reset has reached the pins, so that
      // pixels still stream when it arrives
      fork
        spi_write(ADDR_CONTROL, control_in_force | SOFT_RESET);
        begin
          @(spi_edge23);
          if ($realtime - last_pixel_time > 2.0 * RX_PERIOD)
            fail($sformatf("%s: no pixel streams at edge 23 of the write", what));
          #(EDGE_SETTLE);
          if (tx_valid !== 1'b0)
            fail($sformatf("%s: tx_valid is %b %0.0f ns after edge 23", what, tx_valid, EDGE_SETTLE));
          purge_link();
          cut_expected("soft reset");
        end
      join
      $display("%s: SPI write from %0.2f ns into the tx_clk cycle, %0d pixels of the cut frame sent",
               what, started, pixels_received - first_pixel);
      soft_reset_leave();
      #(EDGE_RESTART);
    end

    // The frame after the last soft reset, flushed at the end
    push_probe_frame(probe_width, probe_height, PIXEL_REQUIRED, 1'b1, 8'd0, RANDOM_POWER, 1'b1);
    drain("frame after the last soft reset", DRAIN_TIME);
    check_register(ADDR_STATUS, 16'h0000, ERROR_BITS, "after the soft resets");
  endtask

  // ==========================================================================
  // SPI and registers
  // ==========================================================================

  task automatic check_irq(input logic level, input string what);
    if (irq !== level) fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
  endtask

  // Only the given STATUS bit may be set; irq follows its enable alone
  task automatic check_irq_enable(input logic [15:0] status_bit, input string what);
    check_register(ADDR_STATUS, status_bit, EVENT_BITS, what);
    check_irq(1'b0, {what, ", enable off"});
    spi_write(ADDR_IRQ_ENABLE, EVENT_BITS & ~status_bit);
    check_irq(1'b0, {what, ", other enables on"});
    spi_write(ADDR_IRQ_ENABLE, status_bit);
    check_irq(1'b1, {what, ", enable on"});
    spi_write(ADDR_STATUS, status_bit);
    check_irq(1'b0, {what, ", bit cleared"});
    check_register(ADDR_STATUS, 16'h0000, EVENT_BITS, {what, ", cleared"});
    spi_write(ADDR_IRQ_ENABLE, 16'h0000);
  endtask

  // A frame that fails on its second sample (rx_sol where not allowed); its
  // kernel never completes, so it sends nothing
  function automatic void push_link_error();
    push_sample(1'b1, 1'b1, 10'd2, 12'h800, 8'd200);
    push_sample(1'b0, 1'b1, 10'd2, 12'h800, 8'd200);
  endfunction

  task automatic test_registers();
    logic [15:0] patterns[2];
    logic [15:0] data;
    logic [6:0]  undefined;
    patterns = '{16'hA5A5, 16'h5A5A};

    context_name = "reset values";
    for (int a = 0; a < REGISTER_COUNT; a++)
      check_register(7'(a), reset_value(7'(a)), 16'hFFFF, "reset value");

    context_name = "read and write";
    for (int a = 1; a < REGISTER_COUNT; a++) begin
      if (writable_bits(7'(a)) == 16'h0000) continue;
      foreach (patterns[i]) begin
        data = patterns[i];
        if (7'(a) == ADDR_CONTROL) data = data & ~(SOFT_RESET | BIST_START);
        spi_write(7'(a), data);
        check_register(7'(a), data & writable_bits(7'(a)), 16'hFFFF, $sformatf("pattern %04h", data));
      end
      spi_write(7'(a), reset_value(7'(a)));
    end
    spi_write(ADDR_CONTROL, SOFT_RESET);
    check_register(ADDR_CONTROL, SOFT_RESET, 16'hFFFF, "soft reset bit");
    spi_write(ADDR_CONTROL, 16'h0000);

    context_name = "read-only registers";
    foreach (patterns[i]) begin
      spi_write(ADDR_ID, patterns[i]);
      spi_write(ADDR_BIST_PASS, patterns[i]);
      spi_write(ADDR_BIST_FAIL, patterns[i]);
      spi_write(ADDR_FRAME_COUNT, patterns[i]);
      spi_write(ADDR_STATUS, patterns[i]);
    end
    for (int a = 0; a < REGISTER_COUNT; a++)
      check_register(7'(a), reset_value(7'(a)), 16'hFFFF, "after writes to read-only registers");

    context_name = "color-map registers";
    spi_write(ADDR_CMAP_ADDR, 16'h0010);
    spi_write(ADDR_CMAP_RED, 16'h0012);
    spi_write(ADDR_CMAP_GREEN_BLUE, 16'h3456);
    check_register(ADDR_CMAP_ADDR, 16'h0011, 16'hFFFF, "address after an entry write");
    check_register(ADDR_CMAP_RED, 16'h0012, 16'hFFFF, "red kept after an entry write");
    check_register(ADDR_CMAP_GREEN_BLUE, 16'h0000, 16'hFFFF, "write-only register");
    spi_write(ADDR_CMAP_ADDR, 16'h00FF);
    spi_write(ADDR_CMAP_GREEN_BLUE, 16'h3456);
    check_register(ADDR_CMAP_ADDR, 16'h0000, 16'hFFFF, "address wraps after entry 255");
    spi_write(ADDR_CMAP_RED, 16'h0000);

    // Undefined addresses one bit of 6:4 away from a defined one, where a
    // partial decode would alias, and the last address
    context_name = "undefined addresses";
    for (int a = 0; a < REGISTER_COUNT; a++) begin
      for (int b = 4; b < 7; b++) begin
        undefined = 7'(a) ^ (7'd1 << b);
        if (undefined < 7'(REGISTER_COUNT)) continue;
        spi_write(undefined, 16'hFFFF);
        check_register(undefined, 16'h0000, 16'hFFFF, "undefined address");
      end
    end
    spi_write(7'h7F, 16'hFFFF);
    check_register(7'h7F, 16'h0000, 16'hFFFF, "undefined address");
    for (int a = 0; a < REGISTER_COUNT; a++)
      check_register(7'(a), reset_value(7'(a)), 16'hFFFF, "after writes to undefined addresses");
  endtask

  task automatic test_transfers();

    context_name = "cut-short transfers";
    spi_write(ADDR_HOLD, 16'h0015);
    for (int edges = 0; edges < 24; edges++) begin
      spi_cut_write(ADDR_HOLD, 16'h002A, edges);
      check_register(ADDR_HOLD, 16'h0015, 16'hFFFF, $sformatf("write cut after %0d edges", edges));
    end
    for (int edges = 4; edges < 32; edges += 9) begin
      spi_raw({1'b0, ADDR_HOLD, 56'h0}, edges);
      check_register(ADDR_HOLD, 16'h0015, 16'hFFFF, $sformatf("after a read cut after %0d edges", edges));
    end

    // The extra edges carry a complete write to PERSIST, which must be ignored
    context_name = "extra edges";
    spi_raw({1'b1, ADDR_HOLD, 16'h002A, 1'b1, ADDR_PERSIST, 16'h1234, 16'h0}, 48);
    check_register(ADDR_HOLD, 16'h002A, 16'hFFFF, "write with extra edges");
    check_register(ADDR_PERSIST, 16'h4040, 16'hFFFF, "extra edges after a write");

    context_name = "transfer during rst_n";
    hold_reset(1.0);
    tissue_in_force = 8'd255;
    #(RESET_MIN);
    spi_write(ADDR_HOLD, 16'h0033);
    rst_n         = 1'b1;
    reset_checked = 1'b0;
    #(SPI_GAP);
    check_register(ADDR_HOLD, 16'h0000, 16'hFFFF, "write while rst_n is low");

    context_name = "minimum time after rst_n";
    spi_write(ADDR_HOLD, 16'h0011);
    pulse_reset(RESET_MIN);
    spi_write(ADDR_HOLD, 16'h002A);
    check_register(ADDR_HOLD, 16'h002A, 16'hFFFF, "write and read 100 ns after rst_n");
    check_register(ADDR_ID, 16'hCF01, 16'hFFFF, "ID after rst_n");

    context_name = "soft reset";
    spi_write(ADDR_PERSIST, 16'h1234);
    spi_write(ADDR_CONTROL, SOFT_RESET);
    check_register(ADDR_PERSIST, 16'h1234, 16'hFFFF, "register kept in soft reset");
    spi_write(ADDR_PERSIST, 16'h4321);
    check_register(ADDR_PERSIST, 16'h4321, 16'hFFFF, "register written in soft reset");
    spi_write(ADDR_CONTROL, 16'h0000);
    spi_write(ADDR_HOLD, 16'h0015);
    check_register(ADDR_HOLD, 16'h0015, 16'hFFFF, "write and read at the minimum time after soft reset");
    check_register(ADDR_PERSIST, 16'h4321, 16'hFFFF, "register kept after soft reset");
    check_register(ADDR_CONTROL, 16'h0000, 16'hFFFF, "soft reset released");
    spi_write(ADDR_PERSIST, 16'h4040);
    spi_write(ADDR_HOLD, 16'h0000);
  endtask

  task automatic test_status();
    logic [15:0] data;
    realtime     bad_time;
    realtime     latency;
    realtime     deadline;
    real         offset;
    bit          results[$];
    bit          seen_one;

    context_name = "status";
    load_probe_color();
    program_probe();

    // CONFIG_ERROR, read back at once; W1C rules
    spi_write(ADDR_CONTROL, BIST_START);
    check_register(ADDR_STATUS, CONFIG_ERROR, 16'hFFFF, "read at once after a refused BIST start");
    spi_write(ADDR_STATUS, 16'h0000);
    check_register(ADDR_STATUS, CONFIG_ERROR, 16'hFFFF, "W1C write of 0");
    spi_write(ADDR_STATUS, 16'hFFFF & ~CONFIG_ERROR);
    check_register(ADDR_STATUS, CONFIG_ERROR, 16'hFFFF, "W1C write of the other bits");
    spi_write(ADDR_STATUS, CONFIG_ERROR);
    check_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "read at once after W1C");
    spi_write(ADDR_CONTROL, BIST_START);
    check_irq_enable(CONFIG_ERROR, "CONFIG_ERROR");

    // FRAME_DONE and FRAME_COUNT, read as soon as the frame is out
    context_name = "frame done";
    push_probe_frame(probe_width, probe_height, PIXEL_REQUIRED, 1'b1, 8'd0, RANDOM_POWER, 1'b1);
    deadline = $realtime + PROBE_LIMIT;
    do begin
      if ($realtime > deadline) fail("FRAME_DONE never set");
      spi_read(ADDR_STATUS, data);
    end while ((data & FRAME_DONE) == 16'h0000);
    check_register(ADDR_FRAME_COUNT, 16'd1, 16'hFFFF, "FRAME_COUNT read right after FRAME_DONE");
    drain("one probe frame", PROBE_DRAIN);
    check_irq_enable(FRAME_DONE, "FRAME_DONE");

    // LINK_ERROR
    context_name = "link error";
    push_link_error();
    wait_link_idle();
    #(3000.0);
    check_irq_enable(LINK_ERROR, "LINK_ERROR");

    // FRAME_DROPPED: rx_sof in the middle of the flush of an 8 x 2 frame,
    // which runs from 1,049 to 1,077 link cycles after its last sample at
    // 3 taps (to 1,086 at 5 taps)
    context_name = "frame dropped";
    push_probe_frame(probe_width, probe_height, PIXEL_REQUIRED, 1'b1, 8'd0, RANDOM_POWER, 1'b1);
    push_idle(1063);
    push_probe_frame(probe_width, probe_height, PIXEL_REQUIRED, 1'b0, 8'd0, RANDOM_POWER, 1'b1);
    push_idle(300);
    push_probe_frame(probe_width, probe_height, PIXEL_REQUIRED, 1'b1, 8'd0, RANDOM_POWER, 1'b1);
    drain("frame dropped during a flush", PROBE_DRAIN);
    check_register(ADDR_STATUS, FRAME_DROPPED | FRAME_DONE, EVENT_BITS, "after a frame dropped in a flush");
    spi_write(ADDR_STATUS, FRAME_DONE);
    check_irq_enable(FRAME_DROPPED, "FRAME_DROPPED");
    check_register(ADDR_FRAME_COUNT, 16'd3, 16'hFFFF, "frames sent");

    // W1C of LINK_ERROR against a new link error, swept across the clear.
    // The irq delay of one error places the sweep; the bit must read 0 when
    // the error came well before the clear, 1 when well after, and never
    // fall back to 0 as the error moves later.
    context_name = "W1C against a new event";
    spi_write(ADDR_IRQ_ENABLE, LINK_ERROR);
    push_link_error();
    wait (link_pending == 0);
    bad_time = last_sample_time;
    deadline = $realtime + 2000.0;
    while (irq !== 1'b1) begin
      if ($realtime > deadline) fail("irq did not follow LINK_ERROR");
      #(1.0);
    end
    latency = $realtime - bad_time;
    #(3000.0);
    for (int k = -16; k <= 16; k += 2) begin
      fork
        spi_write(ADDR_STATUS, LINK_ERROR);
        begin
          offset = SPI_LEAD + 23 * SPI_PERIOD - latency + k * RX_PERIOD - 2.0 * RX_PERIOD;
          #(offset > 0.0 ? offset : 0.0);
          push_link_error();
        end
      join
      wait_link_idle();
      #(1500.0);
      spi_read(ADDR_STATUS, data);
      results.push_back(data[1]);
    end
    seen_one = 1'b0;
    foreach (results[i]) begin
      if (results[i]) seen_one = 1'b1;
      else if (seen_one) fail($sformatf("LINK_ERROR lost when the error came %0d link cycles after the clear", 2 * i - 16));
    end
    if (results[0] !== 1'b0) fail("a W1C write did not clear an earlier LINK_ERROR");
    if (results[results.size() - 1] !== 1'b1) fail("a LINK_ERROR after the W1C write was lost");
    spi_write(ADDR_STATUS, EVENT_BITS);

    // A status change at edge 11 of a read, well after the 8 core cycles that
    // follow edge 7, belongs to the next read
    context_name = "status change late in a read";
    fork
      spi_read(ADDR_STATUS, data);
      begin
        offset = SPI_LEAD + 11 * SPI_PERIOD - latency - 2.0 * RX_PERIOD;
        #(offset > 0.0 ? offset : 0.0);
        push_link_error();
      end
    join
    if ((data & LINK_ERROR) != 16'h0000) fail("a read returned a LINK_ERROR set at its edge 11");
    wait_link_idle();
    #(1500.0);
    check_register(ADDR_STATUS, LINK_ERROR, LINK_ERROR, "the read after a change late in a read");
    spi_write(ADDR_STATUS, EVENT_BITS);
    spi_write(ADDR_IRQ_ENABLE, 16'h0000);
    check_irq(1'b0, "after the sweep");
  endtask

  task automatic test_spi();
    test_registers();
    test_transfers();
    test_status();
    context_name = "spi";
    drain("spi", PROBE_DRAIN);
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  // Uniform power 0x100 filters to 1,024 and 0x800 to 8,192. With the power
  // threshold at 1,024 (4 x 1,024 = 4,096) a frame at 0x800 shows color only
  // where it has no history: blended with 1,024 or with a cleared store at
  // kp = 64 it falls to 2,816 or 2,048.
  task automatic push_history_frame(input int power, input bit color_shown);
    push_probe_frame(probe_width, probe_height, PIXEL_REQUIRED, 1'b1, 8'd0, power, color_shown);
  endtask

  task automatic test_bist();
    logic [15:0] data;
    logic [15:0] cmap_address;
    longint      target;
    realtime     start;
    realtime     deadline;
    realtime     irq_time;
    real         cycles;

    context_name = "BIST refused outside soft reset";
    load_probe_color();
    program_probe();
    spi_write(ADDR_CONTROL, BIST_START);
    check_register(ADDR_STATUS, CONFIG_ERROR, CONFIG_ERROR | BIST_BUSY | BIST_DONE, "start with the datapath idle");
    check_register(ADDR_CONTROL, 16'h0000, 16'hFFFF, "BIST start bit");
    check_register(ADDR_BIST_PASS, 16'h0000, 16'hFFFF, "refused start");
    check_register(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "refused start");
    spi_write(ADDR_STATUS, CONFIG_ERROR);

    context_name = "BIST refused mid-traffic";
    push_probe(1'b1);
    target = samples_sent + 40;
    wait (samples_sent >= target);
    spi_write(ADDR_CONTROL, BIST_START);
    check_register(ADDR_STATUS, CONFIG_ERROR, CONFIG_ERROR | BIST_BUSY, "start while frames stream");
    drain("frames around a refused BIST start", PROBE_DRAIN);
    spi_write(ADDR_STATUS, EVENT_BITS);

    context_name = "history before BIST";
    spi_write(ADDR_POWER_THRESHOLD, 16'd1024);
    control_in_force = PERSIST_ON;
    spi_write(ADDR_CONTROL, control_in_force);
    push_history_frame('h100, 1'b0);
    push_history_frame('h800, 1'b0);
    drain("second frame blended with the first", PROBE_DRAIN);

    context_name = "BIST in soft reset";
    spi_write(ADDR_IRQ_ENABLE, BIST_DONE);
    spi_write(ADDR_STATUS, EVENT_BITS);
    soft_reset_enter();
    spi_read(ADDR_CMAP_ADDR, cmap_address);
    spi_write(ADDR_CMAP_GREEN_BLUE, 16'h1234);
    check_register(ADDR_STATUS, CONFIG_ERROR, 16'hFFFF, "color-map write in soft reset");
    check_register(ADDR_CMAP_ADDR, cmap_address, 16'hFFFF, "refused color-map write");
    spi_write(ADDR_STATUS, CONFIG_ERROR);

    irq_time = 0.0;
    fork
      begin
        @(posedge irq);
        irq_time = $realtime;
      end
    join_none
    spi_write(ADDR_CONTROL, control_in_force | SOFT_RESET | BIST_START);
    start = spi_edge23_time;
    check_register(ADDR_STATUS, BIST_BUSY, 16'hFFFF, "read at once after the start");
    check_register(ADDR_CONTROL, control_in_force | SOFT_RESET, 16'hFFFF, "BIST start bit reads 0");
    check_register(ADDR_BIST_PASS, 16'h0000, 16'hFFFF, "cleared at the start");
    check_register(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "cleared at the start");
    spi_write(ADDR_HOLD, 16'h0021);
    check_register(ADDR_HOLD, 16'h0021, 16'hFFFF, "register written during BIST");
    spi_write(ADDR_HOLD, 16'h0000);
    spi_write(ADDR_CONTROL, control_in_force | SOFT_RESET | BIST_START);
    check_register(ADDR_STATUS, CONFIG_ERROR | BIST_BUSY, 16'hFFFF, "second start while busy");
    spi_write(ADDR_STATUS, CONFIG_ERROR);
    spi_write(ADDR_CMAP_GREEN_BLUE, 16'h5678);
    check_register(ADDR_STATUS, CONFIG_ERROR | BIST_BUSY, 16'hFFFF, "color-map write during BIST");
    check_register(ADDR_CMAP_ADDR, cmap_address, 16'hFFFF, "color-map write during BIST");
    spi_write(ADDR_STATUS, CONFIG_ERROR);
    check_irq(1'b0, "while BIST runs");

    // Poll back to back; the results must be there on the read after DONE
    deadline = start + BIST_LIMIT;
    do begin
      if ($realtime > deadline) fail("BIST_DONE never set");
      spi_read(ADDR_STATUS, data);
    end while ((data & BIST_DONE) == 16'h0000);
    check_register(ADDR_BIST_PASS, BIST_ALL_MACROS, 16'hFFFF, "read right after BIST_DONE");
    check_register(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "read right after BIST_DONE");
    check_register(ADDR_STATUS, BIST_DONE, 16'hFFFF, "after BIST");
    check_irq(1'b1, "BIST_DONE with its enable");
    if (irq_time == 0.0) fail("irq did not rise at BIST_DONE");
    cycles = (irq_time - start) / core_period;
    $display("BIST took %0.0f core cycles", cycles);
    if (cycles < 0.99 * BIST_CYCLES || cycles > 1.01 * BIST_CYCLES)
      fail($sformatf("BIST took %0.0f core cycles, not %0d", cycles, BIST_CYCLES));
    spi_write(ADDR_STATUS, BIST_DONE);
    check_irq(1'b0, "BIST_DONE cleared");
    check_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "BIST_DONE cleared");
    check_register(ADDR_BIST_PASS, BIST_ALL_MACROS, 16'hFFFF, "results kept");
    spi_write(ADDR_IRQ_ENABLE, 16'h0000);

    // The map was overwritten by BIST and is loaded again
    context_name = "first frames after BIST";
    soft_reset_leave();
    load_probe_color();
    push_history_frame('h800, 1'b1);
    push_history_frame('h800, 1'b1);
    drain("frames after BIST", PROBE_DRAIN);
    check_register(ADDR_STATUS, FRAME_DONE, EVENT_BITS, "frames after BIST");

    // rst_n in the second March element, up(r0, w1), which has passed every
    // color-map entry by then. rst_n ends BIST and leaves the map as the
    // march left it, all ones, so color pixels show that without a reload.
    context_name = "rst_n during BIST";
    soft_reset_enter();
    spi_write(ADDR_CONTROL, control_in_force | SOFT_RESET | BIST_START);
    start = spi_edge23_time;
    check_register(ADDR_STATUS, BIST_BUSY, BIST_BUSY, "BIST started");
    #(start + BIST_CUT_CYCLES * core_period - $realtime);
    pulse_reset(RESET_MIN);
    program_probe();
    check_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "after rst_n during BIST");
    check_register(ADDR_BIST_PASS, 16'h0000, 16'hFFFF, "after rst_n during BIST");
    check_register(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "after rst_n during BIST");
    probe_color = 24'hFFFFFF;
    push_probe(1'b0);
    wait_required("frames on the map left by BIST");
    probe_color = PROBE_COLOR;
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // With test_mode high and scan_en low every domain is clocked from core_clk,
  // which the chip forwards on tx_clk. The scan chains are inserted in layout,
  // so tx_rgb[3:0] are left out of the compare.
  bit clock_watch_on;

  always @(core_clk) begin : test_clock_watch
    if (clock_watch_on) begin
      #(1.0);
      if (tx_clk !== core_clk)
        fail($sformatf("tx_clk is %b 1 ns after core_clk went to %b", tx_clk, core_clk));
    end
  end

  task automatic test_test_mode();
    context_name   = "test mode";
    clock_watch_on = 1'b1;
    check_register(ADDR_ID, 16'hCF01, 16'hFFFF, "ID over the SPI port on core_clk");
    load_probe_color();
    program_probe();
    check_register(ADDR_WIDTH, 16'(PROBE_WIDTH), 16'hFFFF, "write over the SPI port on core_clk");
    push_probe(1'b1);
    drain("frames with the link on core_clk", PROBE_DRAIN);
    check_register(ADDR_STATUS, FRAME_DONE, EVENT_BITS, "frames with the link on core_clk");
    check_register(ADDR_FRAME_COUNT, 16'(FILLER_FRAMES + 1), 16'hFFFF, "frames with the link on core_clk");

    // The reset synchronizers are bypassed, so rst_n acts on every flop alone
    context_name = "rst_n in test mode";
    pulse_reset(RESET_MIN);
    check_after_rst_n("access right after rst_n in test mode");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  real watchdog;

  initial begin : main
    int seed;

    failed           = 1'b0;
    probe_width      = PROBE_WIDTH;
    probe_height     = PROBE_HEIGHT;
    filler_frames    = FILLER_FRAMES;
    full_width       = FULL_WIDTH;
    full_height      = FULL_HEIGHT;
    probe_color      = PROBE_COLOR;
    context_name     = "start";
    monitor_on       = 1'b0;
    first_reset_done = 1'b0;
    reset_checked    = 1'b0;
    garbage_on       = 1'b0;
    garbage_mode     = 0;
    spi_abort        = 1'b0;
    spi_edge23_time  = 0.0;
    link_pending     = 0;
    samples_sent     = 0;
    last_sample_time = 0.0;
    required_pending = 0;
    whole_group      = -1;
    next_group       = 1;
    whole_seen       = 0;
    pixels_received  = 0;
    pixels_matched   = 0;
    last_pixel_time  = 0.0;
    box_pixels       = -BOX_SAMPLES;
    box_done         = 1'b0;
    box_first        = 0.0;
    box_last         = 0.0;
    peak_start       = 0.0;
    peak_end         = 0.0;
    peak_found       = 1'b0;
    rx_rise_time     = 0.0;
    tx_rise_time     = 0.0;
    off_edge_time    = 0.0;
    off_edge_pending = 1'b0;
    tx_word          = 27'h0;
    case_total       = -1;
    tissue_in_force  = 8'd255;
    control_in_force = 16'h0000;
    rx_valid         = 1'b0;
    rx_sol           = 1'b0;
    rx_sof           = 1'b0;
    rx_velocity      = 10'h000;
    rx_power         = 12'h000;
    rx_bmode         = 8'h00;
    spi_sclk         = 1'b0;
    spi_cs_n         = 1'b1;
    spi_mosi         = 1'b0;
    scan_en          = 1'b0;
    clock_watch_on   = 1'b0;

    // Test mode is static, so it is set before the first reset
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    test_mode        = (test_name == "test_mode");
    link_clock_held  = test_mode;
    rgb_mask         = test_mode ? 24'hFFFFF0 : 24'hFFFFFF;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test_name)
      "workload":         watchdog = 3.0e6;
      "resets":           watchdog = 5.0e6;
      "spi":              watchdog = 3.0e6;
      "bist":             watchdog = 2.0e6;
      "test_mode":        watchdog = 2.0e5;
      "flush_tail":       watchdog = 1.0e6;
      "soft_reset_edges": watchdog = 1.0e6;
      default:            watchdog = 2.0e6;
    endcase
    fork
      begin
        #(watchdog);
        fail($sformatf("watchdog after %0.0f ns", watchdog));
      end
    join_none

    power_up();
    case (test_name)
      "workload":         test_workload();
      "resets":           test_resets();
      "spi":              test_spi();
      "bist":             test_bist();
      "test_mode":        test_test_mode();
      "flush_tail":       test_flush_tail();
      "soft_reset_edges": test_soft_reset_edges();
      "errors": begin
        run_case(test_name);
        test_malformed();
      end
      default:            run_case(test_name);
    endcase

    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
