// ============================================================================
// kmap_tb.sv  Self-checking top-level testbench of kmap
// ============================================================================

`timescale 1ns/1ps

module kmap_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          LANES           = 8;
  localparam int          OFFSETS         = 27;
  localparam int          MAX_ERRORS      = 10;
  localparam real         RING_PERIOD_NS  = 20.0;
  localparam int          SLOT_SPACE      = 131072;
  localparam int          INFLIGHT        = 12;
  localparam int          REQUEST_DEPTH   = 8;
  localparam int          RESULT_CREDITS  = 8;
  localparam int          OUTPUT_STAGE    = 2;
  localparam int          COORD_LOOP_NEAR = 9;
  localparam int          COORD_LOOP_FAR  = 11;
  localparam int          COORD_CREDITS   = 4;
  localparam int          COORD_SPAN_NEAR = 5;
  localparam int          COORD_SPAN_FAR  = 6;
  localparam int          RATE_VOXELS     = 24;
  localparam int          CONTINUE_RUN    = 8;
  localparam int          CONTINUE_CYCLES = 2;
  // Keys that fill a bank's output stage, lane result FIFO and in-flight entries
  localparam int          QUEUE_FILL      = OUTPUT_STAGE + RESULT_CREDITS + INFLIGHT;
  localparam int          RELEASE_FIRST   = 40;
  localparam int          RELEASE_LAST    = 70;
  // Slot refusals start above 2^17 - 8 x INFLIGHT_ENTRIES
  localparam int          SLOT_THRESHOLD  = SLOT_SPACE - 8 * INFLIGHT;

  localparam logic [31:0] ID_VALUE        = 32'h4B4D_4150;
  localparam logic [3:0]  EPOCH_RESET     = 4'd0;
  localparam logic [26:0] MASK_RESET      = 27'h7FF_FFFF;
  localparam logic [31:0] SEED_RESET      = 32'h9E37_79B9;
  localparam logic [9:0]  LIMIT_RESET     = 10'd896;

  localparam logic [11:0] ADDR_ID         = 12'h100;
  localparam logic [11:0] ADDR_CONTROL    = 12'h101;
  localparam logic [11:0] ADDR_STATUS     = 12'h102;
  localparam logic [11:0] ADDR_EPOCH      = 12'h104;
  localparam logic [11:0] ADDR_MASK       = 12'h105;
  localparam logic [11:0] ADDR_SEED       = 12'h106;
  localparam logic [11:0] ADDR_LIMIT      = 12'h107;
  localparam logic [11:0] ADDR_APPLIED    = 12'h10C;
  localparam logic [11:0] ADDR_VOXELS     = 12'h110;
  localparam logic [11:0] ADDR_PAIRS      = 12'h111;
  localparam logic [11:0] ADDR_COORDS     = 12'h112;
  localparam logic [11:0] ADDR_REF_LOAD   = 12'h113;
  localparam logic [11:0] ADDR_REF_SLOTS  = 12'h114;
  localparam logic [11:0] ADDR_SLOT_COUNT = 12'h115;
  localparam logic [11:0] ADDR_STICKY     = 12'h116;

  typedef struct packed {
    logic [3:0]  epoch;
    logic [26:0] mask;
    logic [31:0] seed;
    logic [9:0]  limit;
  } setting_t;

  localparam setting_t SETTING_RESET = '{EPOCH_RESET, MASK_RESET, SEED_RESET, LIMIT_RESET};

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         vox_valid;
  wire          vox_ready;
  logic [29:0]  vox_coord;
  logic [16:0]  vox_index;
  wire  [7:0]   pair_valid;
  logic         pair_ready;
  wire  [135:0] pair_in_index;
  wire  [135:0] pair_out_slot;
  wire  [39:0]  pair_offset;
  wire          coord_valid;
  logic         coord_ready;
  wire  [29:0]  coord_key;
  wire  [16:0]  coord_slot;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [11:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire  [11:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;
  logic         scan_en;
  logic [43:0]  scan_in;
  wire  [43:0]  scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================
  kmap dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .vox_valid      (vox_valid),
    .vox_ready      (vox_ready),
    .vox_coord      (vox_coord),
    .vox_index      (vox_index),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_in_index  (pair_in_index),
    .pair_out_slot  (pair_out_slot),
    .pair_offset    (pair_offset),
    .coord_valid    (coord_valid),
    .coord_ready    (coord_ready),
    .coord_key      (coord_key),
    .coord_slot     (coord_slot),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================
  string   test_name      = "workload";
  real     period_ns      = 1.25;
  longint  cycle          = 0;
  longint  cycle_limit    = 40000;
  real     last_edge_time = 0.0;
  int      errors         = 0;
  bit      concluded      = 1'b0;
  longint  total_voxels   = 0;
  longint  total_pairs    = 0;
  longint  total_coords   = 0;
  int      run_seed       = 1;

  function automatic void conclude();
    if (concluded)
      return;
    concluded = 1'b1;
    $display("INFO %s: %0d cycles, %0d voxels, %0d pairs, %0d coordinates, %0d errors",
             test_name, cycle, total_voxels, total_pairs, total_coords, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS)
      conclude();
  endfunction

  function automatic void note(string message);
    $display("INFO cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Ring clock starts off phase so that its edges never meet the core's
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Parts
  // ==========================================================================
  `include "kmap_tb_score.svh"
  `include "kmap_tb_ring.svh"
  `include "kmap_tb_runs.svh"

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(posedge clk) begin
    if (cycle > cycle_limit && !concluded) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      conclude();
    end
  end

  // A stopped clock is caught by simulated time
  initial begin
    #1;
    wait (cycle > 0);
    #(real'(cycle_limit) * period_ns * 1.5 + 20000.0);
    fail("watchdog: clock stopped");
    conclude();
  end

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    // Quiet inputs
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    vox_valid     = 1'b0;
    vox_coord     = '0;
    vox_index     = '0;
    pair_ready    = 1'b1;
    coord_ready   = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr  = '0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", run_seed) == 0)
      run_seed = 1;
    void'($urandom(run_seed));
    scoreboard_start();
    ring_model_start();

    case (test_name)
      "workload":  cycle_limit = 30000;
      "peak":      cycle_limit = 26000;
      "latency":   cycle_limit = 50000;
      "stalls":    cycle_limit = 40000;
      "tilestart": cycle_limit = 50000;
      "hazards":   cycle_limit = 50000;
      "limits":    cycle_limit = 60000;
      "slots":     cycle_limit = 250000;
      "apply":     cycle_limit = 50000;
      "resets":    cycle_limit = 80000;
      "ring":      cycle_limit = 40000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        conclude();
      end
    endcase

    power_on_reset();

    case (test_name)
      "workload":  run_workload();
      "peak":      run_peak();
      "latency":   run_latency();
      "stalls":    run_stalls();
      "tilestart": run_tilestart();
      "hazards":   run_hazards();
      "limits":    run_limits();
      "slots":     run_slots();
      "apply":     run_apply();
      "resets":    run_resets();
      "ring":      run_ring();
      default:     ;
    endcase

    run_end_checks();
    conclude();
  end

endmodule
