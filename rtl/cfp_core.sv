// ============================================================================
// cfp_core.sv
// Core units, link FIFOs, clocks and resets
// ============================================================================

module cfp_core
  import cfp_pkg::*;
#(
  parameter  int LATERAL_TAPS = 3,
  localparam int LINE_MACROS  = (26 * (LATERAL_TAPS - 1) + 31) / 32,
  localparam int FRAME_MACROS = BIST_COLOR_MAP_BIT - BIST_FRAME_STORE_BIT
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        rx_clk,
  input  logic        rx_valid,
  input  logic        rx_sol,
  input  logic        rx_sof,
  input  logic [9:0]  rx_velocity,
  input  logic [11:0] rx_power,
  input  logic [7:0]  rx_bmode,

  output logic        tx_clk,
  output logic        tx_valid,
  output logic        tx_sol,
  output logic        tx_sof,
  output logic [23:0] tx_rgb,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        irq
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic link_clk;
  logic spi_clk;

  cfp_clock_mux u_link_clock_mux (
    .clk       (rx_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .muxed_clk (link_clk)
  );

  cfp_clock_mux u_spi_clock_mux (
    .clk       (spi_sclk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .muxed_clk (spi_clk)
  );

  // Clock gates open for shift only in test mode. A stray scan_en on the
  // board must not clock the step registers.
  logic scan_shift;

  assign scan_shift = scan_en & test_mode;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic soft_reset;
  logic link_soft_reset;
  logic core_soft_reset;
  logic link_request_n;
  logic core_request_n;
  logic control_rst_n;
  logic core_rst_n;
  logic link_rst_n;

  // The soft reset takes the link domain on a link clock edge, so that the
  // transmit outputs never change between tx_clk edges, and the core
  // datapath after it, so that the output FIFO's read side is in reset
  // before its write side. rst_n stays asynchronous.
  cfp_sync #(
    .WIDTH (1)
  ) u_link_soft_sync (
    .clk      (link_clk),
    .rst_n    (rst_n),
    .data_in  (soft_reset),
    .data_out (link_soft_reset)
  );

  cfp_sync #(
    .WIDTH (1)
  ) u_core_soft_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .data_in  (link_soft_reset),
    .data_out (core_soft_reset)
  );

  // The soft reset comes from a scan flop and is kept off the reset requests
  // in test mode, where rst_n alone must control every flop.
  assign link_request_n = rst_n & ~(link_soft_reset & ~test_mode);
  assign core_request_n = rst_n & ~(core_soft_reset & ~test_mode);

  cfp_reset_sync u_control_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (control_rst_n)
  );

  cfp_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_request_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  cfp_reset_sync u_link_reset (
    .clk        (link_clk),
    .rst_n      (link_request_n),
    .test_mode  (test_mode),
    .sync_rst_n (link_rst_n)
  );

  // ==========================================================================
  // Receive link and input FIFO
  // ==========================================================================

  logic        input_full;
  logic        input_write;
  logic [32:0] input_word;
  logic        input_empty;
  logic        input_read;
  logic [32:0] input_head;

  cfp_rx_link u_rx_link (
    .clk         (link_clk),
    .rst_n       (link_rst_n),
    .rx_valid    (rx_valid),
    .rx_sol      (rx_sol),
    .rx_sof      (rx_sof),
    .rx_velocity (rx_velocity),
    .rx_power    (rx_power),
    .rx_bmode    (rx_bmode),
    .core_ready  (core_rst_n),
    .fifo_full   (input_full),
    .fifo_write  (input_write),
    .fifo_data   (input_word)
  );

  cfp_async_fifo #(
    .WIDTH (33),
    .DEPTH (8)
  ) u_input_fifo (
    .test_mode    (test_mode),
    .scan_en      (scan_shift),
    .write_clk    (link_clk),
    .write_rst_n  (link_rst_n),
    .write_enable (input_write),
    .write_data   (input_word),
    .write_full   (input_full),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_enable  (input_read),
    .read_data    (input_head),
    .read_empty   (input_empty),
    .read_count   ()
  );

  // ==========================================================================
  // Step control
  // ==========================================================================

  logic [8:0]  programmed_width;
  logic [10:0] programmed_height;
  logic        cmap_hold;

  logic        step;
  logic [9:0]  sample_velocity;
  logic [11:0] sample_power;
  logic [7:0]  sample_bmode;
  logic [7:0]  sample_column;
  logic        sample_line_start;
  logic        sample_real;
  logic        sample_fresh;
  logic        sample_first_line;
  logic [2:0]  sample_frame_id;
  logic        sample_kill;
  logic [2:0]  sample_kill_frame_id;
  logic [8:0]  width;
  logic [10:0] height;

  logic        geometry_error;
  logic        link_error;
  logic        frame_dropped;

  cfp_step_control #(
    .LATERAL_TAPS (LATERAL_TAPS)
  ) u_step_control (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_shift),
    .fifo_empty           (input_empty),
    .fifo_data            (input_head),
    .fifo_read            (input_read),
    .programmed_width     (programmed_width),
    .programmed_height    (programmed_height),
    .cmap_hold            (cmap_hold),
    .step                 (step),
    .sample_velocity      (sample_velocity),
    .sample_power         (sample_power),
    .sample_bmode         (sample_bmode),
    .sample_column        (sample_column),
    .sample_line_start    (sample_line_start),
    .sample_real          (sample_real),
    .sample_fresh         (sample_fresh),
    .sample_first_line    (sample_first_line),
    .sample_frame_id      (sample_frame_id),
    .sample_kill          (sample_kill),
    .sample_kill_frame_id (sample_kill_frame_id),
    .width                (width),
    .height               (height),
    .config_error         (geometry_error),
    .link_error           (link_error),
    .frame_dropped        (frame_dropped)
  );

  // ==========================================================================
  // Filter
  // ==========================================================================

  logic [LINE_MACROS-1:0]        line_bist_en;
  logic [LINE_MACROS-1:0]        line_bist_men;
  logic [LINE_MACROS-1:0]        line_bist_wen;
  logic [LINE_MACROS-1:0]        line_bist_ren;
  logic [LINE_MACROS-1:0][7:0]   line_bist_addr;
  logic [LINE_MACROS-1:0][31:0]  line_bist_din;
  logic [LINE_MACROS-1:0][31:0]  line_bist_dout;

  logic        ahead_valid;
  logic        ahead_first;
  logic        pixel_valid;
  logic        pixel_send;
  logic        pixel_first;
  logic        pixel_line_start;
  logic        pixel_fresh;
  logic [11:0] pixel_velocity;
  logic [13:0] pixel_power;
  logic [7:0]  pixel_bmode;

  cfp_filter #(
    .LATERAL_TAPS (LATERAL_TAPS)
  ) u_filter (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .bist_rst_n           (control_rst_n),
    .scan_en              (scan_shift),
    .step                 (step),
    .sample_velocity      (sample_velocity),
    .sample_power         (sample_power),
    .sample_bmode         (sample_bmode),
    .sample_column        (sample_column),
    .sample_line_start    (sample_line_start),
    .sample_real          (sample_real),
    .sample_fresh         (sample_fresh),
    .sample_first_line    (sample_first_line),
    .sample_frame_id      (sample_frame_id),
    .sample_kill          (sample_kill),
    .sample_kill_frame_id (sample_kill_frame_id),
    .width                (width),
    .height               (height),
    .bist_en              (line_bist_en),
    .bist_men             (line_bist_men),
    .bist_wen             (line_bist_wen),
    .bist_ren             (line_bist_ren),
    .bist_addr            (line_bist_addr),
    .bist_din             (line_bist_din),
    .bist_dout            (line_bist_dout),
    .ahead_valid          (ahead_valid),
    .ahead_first          (ahead_first),
    .pixel_valid          (pixel_valid),
    .pixel_send           (pixel_send),
    .pixel_first          (pixel_first),
    .pixel_line_start     (pixel_line_start),
    .pixel_fresh          (pixel_fresh),
    .pixel_velocity       (pixel_velocity),
    .pixel_power          (pixel_power),
    .pixel_bmode          (pixel_bmode)
  );

  // ==========================================================================
  // Persistence
  // ==========================================================================

  logic        persist_enable;
  logic [7:0]  kv;
  logic [7:0]  kp;
  logic [5:0]  hold_count;
  logic [11:0] power_threshold;
  logic [9:0]  wall_threshold;
  logic [7:0]  tissue_threshold;

  logic [FRAME_MACROS-1:0]       frame_bist_en;
  logic [FRAME_MACROS-1:0]       frame_bist_men;
  logic [FRAME_MACROS-1:0]       frame_bist_wen;
  logic [FRAME_MACROS-1:0]       frame_bist_ren;
  logic [FRAME_MACROS-1:0][9:0]  frame_bist_addr;
  logic [FRAME_MACROS-1:0][63:0] frame_bist_din;
  logic [FRAME_MACROS-1:0][63:0] frame_bist_dout;

  logic        persist_valid;
  logic        persist_send;
  logic        persist_first;
  logic        persist_line_start;
  logic        persist_last;
  logic [11:0] persist_velocity;
  logic [13:0] persist_power;
  logic [7:0]  persist_bmode;
  logic [11:0] persist_power_threshold;
  logic [9:0]  persist_wall_threshold;
  logic [7:0]  persist_tissue_threshold;

  cfp_persist u_persist (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .bist_rst_n               (control_rst_n),
    .scan_en                  (scan_shift),
    .step                     (step),
    .ahead_valid              (ahead_valid),
    .ahead_first              (ahead_first),
    .pixel_valid              (pixel_valid),
    .pixel_send               (pixel_send),
    .pixel_first              (pixel_first),
    .pixel_line_start         (pixel_line_start),
    .pixel_fresh              (pixel_fresh),
    .pixel_velocity           (pixel_velocity),
    .pixel_power              (pixel_power),
    .pixel_bmode              (pixel_bmode),
    .persist_enable           (persist_enable),
    .kv                       (kv),
    .kp                       (kp),
    .hold_count               (hold_count),
    .power_threshold          (power_threshold),
    .wall_threshold           (wall_threshold),
    .tissue_threshold         (tissue_threshold),
    .width                    (width),
    .height                   (height),
    .persist_valid            (persist_valid),
    .persist_send             (persist_send),
    .persist_first            (persist_first),
    .persist_line_start       (persist_line_start),
    .persist_last             (persist_last),
    .persist_velocity         (persist_velocity),
    .persist_power            (persist_power),
    .persist_bmode            (persist_bmode),
    .persist_power_threshold  (persist_power_threshold),
    .persist_wall_threshold   (persist_wall_threshold),
    .persist_tissue_threshold (persist_tissue_threshold),
    .bist_en                  (frame_bist_en),
    .bist_men                 (frame_bist_men),
    .bist_wen                 (frame_bist_wen),
    .bist_ren                 (frame_bist_ren),
    .bist_addr                (frame_bist_addr),
    .bist_din                 (frame_bist_din),
    .bist_dout                (frame_bist_dout)
  );

  // ==========================================================================
  // Threshold and color map
  // ==========================================================================

  logic        map_valid;
  logic        map_send;
  logic        map_first;
  logic        map_line_start;
  logic        map_last;
  logic        map_color;
  logic [7:0]  map_index;
  logic [7:0]  map_bmode;

  logic        cmap_write;
  logic [7:0]  cmap_address;
  logic [23:0] cmap_data;

  logic        cmap_bist_en;
  logic        cmap_bist_men;
  logic        cmap_bist_wen;
  logic        cmap_bist_ren;
  logic [7:0]  cmap_bist_addr;
  logic [31:0] cmap_bist_din;
  logic [31:0] cmap_bist_dout;

  logic        output_write;
  logic [25:0] output_word;
  logic        frame_done;
  logic        bist_busy;

  cfp_threshold u_threshold (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_shift),
    .step                     (step),
    .persist_valid            (persist_valid),
    .persist_send             (persist_send),
    .persist_first            (persist_first),
    .persist_line_start       (persist_line_start),
    .persist_last             (persist_last),
    .persist_velocity         (persist_velocity),
    .persist_power            (persist_power),
    .persist_bmode            (persist_bmode),
    .persist_power_threshold  (persist_power_threshold),
    .persist_wall_threshold   (persist_wall_threshold),
    .persist_tissue_threshold (persist_tissue_threshold),
    .map_valid                (map_valid),
    .map_send                 (map_send),
    .map_first                (map_first),
    .map_line_start           (map_line_start),
    .map_last                 (map_last),
    .map_color                (map_color),
    .map_index                (map_index),
    .map_bmode                (map_bmode)
  );

  cfp_color_map u_color_map (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bist_rst_n     (control_rst_n),
    .scan_en        (scan_shift),
    .step           (step),
    .map_valid      (map_valid),
    .map_send       (map_send),
    .map_first      (map_first),
    .map_line_start (map_line_start),
    .map_last       (map_last),
    .map_color      (map_color),
    .map_index      (map_index),
    .map_bmode      (map_bmode),
    .cmap_write     (cmap_write),
    .cmap_address   (cmap_address),
    .cmap_data      (cmap_data),
    .cmap_hold      (cmap_hold),
    .fifo_write     (output_write),
    .fifo_data      (output_word),
    .frame_done     (frame_done),
    .bist_en        (cmap_bist_en),
    .bist_men       (cmap_bist_men),
    .bist_wen       (cmap_bist_wen),
    .bist_ren       (cmap_bist_ren),
    .bist_addr      (cmap_bist_addr),
    .bist_din       (cmap_bist_din),
    .bist_dout      (cmap_bist_dout)
  );

  // ==========================================================================
  // Output FIFO and transmit link
  // ==========================================================================

  logic        output_empty;
  logic        output_read;
  logic [25:0] output_head;
  logic [4:0]  output_count;
  logic [23:0] link_rgb;

  cfp_async_fifo #(
    .WIDTH (26),
    .DEPTH (16)
  ) u_output_fifo (
    .test_mode    (test_mode),
    .scan_en      (scan_shift),
    .write_clk    (core_clk),
    .write_rst_n  (core_rst_n),
    .write_enable (output_write),
    .write_data   (output_word),
    .write_full   (),
    .read_clk     (link_clk),
    .read_rst_n   (link_rst_n),
    .read_enable  (output_read),
    .read_data    (output_head),
    .read_empty   (output_empty),
    .read_count   (output_count)
  );

  cfp_tx_link u_tx_link (
    .clk        (link_clk),
    .rst_n      (link_rst_n),
    .fifo_empty (output_empty),
    .fifo_data  (output_head),
    .fifo_count (output_count),
    .fifo_read  (output_read),
    .tx_clk     (tx_clk),
    .tx_valid   (tx_valid),
    .tx_sol     (tx_sol),
    .tx_sof     (tx_sof),
    .tx_rgb     (link_rgb)
  );

  // ==========================================================================
  // SPI and registers
  // ==========================================================================

  logic        write_toggle;
  logic [6:0]  write_address;
  logic [15:0] write_data;
  logic        read_toggle;
  logic [6:0]  read_address;
  logic [15:0] read_data;

  logic        bist_start;
  logic        bist_done;
  logic [BIST_MACRO_BITS-1:0] bist_pass;
  logic [BIST_MACRO_BITS-1:0] bist_fail;

  cfp_spi_slave u_spi_slave (
    .spi_clk       (spi_clk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .rst_n         (rst_n),
    .write_toggle  (write_toggle),
    .write_address (write_address),
    .write_data    (write_data),
    .read_toggle   (read_toggle),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  cfp_regs u_regs (
    .clk              (core_clk),
    .rst_n            (control_rst_n),
    .write_toggle     (write_toggle),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_toggle      (read_toggle),
    .read_address     (read_address),
    .read_data        (read_data),
    .soft_reset       (soft_reset),
    .persist_enable   (persist_enable),
    .width            (programmed_width),
    .height           (programmed_height),
    .kv               (kv),
    .kp               (kp),
    .hold_count       (hold_count),
    .power_threshold  (power_threshold),
    .wall_threshold   (wall_threshold),
    .tissue_threshold (tissue_threshold),
    .cmap_write       (cmap_write),
    .cmap_address     (cmap_address),
    .cmap_data        (cmap_data),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_busy        (bist_busy),
    .bist_pass        (bist_pass),
    .bist_fail        (bist_fail),
    .config_error     (geometry_error),
    .link_error       (link_error),
    .frame_dropped    (frame_dropped),
    .frame_done       (frame_done),
    .irq              (irq)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  cfp_mbist #(
    .LATERAL_TAPS (LATERAL_TAPS)
  ) u_mbist (
    .clk             (core_clk),
    .rst_n           (control_rst_n),
    .scan_en         (scan_shift),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .line_bist_en    (line_bist_en),
    .line_bist_men   (line_bist_men),
    .line_bist_wen   (line_bist_wen),
    .line_bist_ren   (line_bist_ren),
    .line_bist_addr  (line_bist_addr),
    .line_bist_din   (line_bist_din),
    .line_bist_dout  (line_bist_dout),
    .frame_bist_en   (frame_bist_en),
    .frame_bist_men  (frame_bist_men),
    .frame_bist_wen  (frame_bist_wen),
    .frame_bist_ren  (frame_bist_ren),
    .frame_bist_addr (frame_bist_addr),
    .frame_bist_din  (frame_bist_din),
    .frame_bist_dout (frame_bist_dout),
    .cmap_bist_en    (cmap_bist_en),
    .cmap_bist_men   (cmap_bist_men),
    .cmap_bist_wen   (cmap_bist_wen),
    .cmap_bist_ren   (cmap_bist_ren),
    .cmap_bist_addr  (cmap_bist_addr),
    .cmap_bist_din   (cmap_bist_din),
    .cmap_bist_dout  (cmap_bist_dout)
  );

  // ==========================================================================
  // Scan ports
  // ==========================================================================

  // The chain heads and ends are connected by the layout flow. The inputs
  // stay on the rx_velocity[3:0] pads, and each end net is tied low here.
  (* keep *) logic [3:0] scan_in;
  (* keep *) logic [3:0] scan_out;

  assign scan_in  = rx_velocity[3:0];
  assign scan_out = 4'b0000;

  // Kit mux cells keep the scan-out select through synthesis. The layout flow
  // moves each chain end onto pin A1 in place of the tied scan_out net.
  for (genvar c = 0; c < 4; c++) begin : g_scan_out
    sg13g2_mux2_1 u_pad_mux (
      .A0 (link_rgb[c]),
      .A1 (scan_out[c]),
      .S  (test_mode),
      .X  (tx_rgb[c])
    );
  end

  assign tx_rgb[23:4] = link_rgb[23:4];

endmodule
