// ----------------------------------------------------------------------
// oba_top_sweep_tb.sv    Reset sweeps across the top's clock crossings
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module oba_top_sweep_tb;

  // ====================================================================
  // Periods, limits and register map
  // ====================================================================

  localparam real CORE_PERIOD = 1.157;
  localparam real APB_PERIOD  = 5.0;
  localparam real TCK_PERIOD  = 40.0;

  // Minimum reset lengths (specification, section 11.2)
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int TAP_RESET_CYCLES  = 4;

  localparam int    APB_WAIT_LIMIT   = 400;
  localparam int    DEPTH_WAIT_LIMIT = 20000;
  localparam real   READY_LIMIT_NS   = 60000.0;
  localparam real   FRAME_LIMIT_NS   = 20000.0;
  localparam real   BIST_LIMIT_NS    = 80000.0;
  localparam real   RUN_LIMIT_NS     = 50.0e6;
  localparam int    POINT_MESSAGES   = 6;
  localparam int    FREE_AT_REST     = 6132;
  localparam int    FRAME_KEYS       = 8;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_COMMIT       = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_STATUS_CLEAR = 12'h00C;
  localparam logic [11:0] REG_EVICT_KEY    = 12'h010;
  localparam logic [11:0] REG_EVICT        = 12'h014;
  localparam logic [11:0] REG_MAP_CLEAR    = 12'h018;
  localparam logic [11:0] REG_KEYS         = 12'h020;
  localparam logic [11:0] REG_ENTRIES      = 12'h028;
  localparam logic [11:0] REG_FRAMES       = 12'h02C;
  localparam logic [11:0] REG_EVICTIONS    = 12'h030;
  localparam logic [11:0] REG_FREE_IDS     = 12'h034;
  localparam logic [11:0] REG_IMAGE_WIDTH  = 12'h100;
  localparam logic [11:0] REG_IMAGE_HEIGHT = 12'h104;
  localparam logic [11:0] REG_BAND         = 12'h108;
  localparam logic [11:0] REG_BAND_STEP    = 12'h10C;
  localparam logic [11:0] REG_POS_X        = 12'h110;
  localparam logic [11:0] REG_POS_Y        = 12'h114;
  localparam logic [11:0] REG_POS_Z        = 12'h118;
  localparam logic [11:0] REG_D0_X         = 12'h120;

  localparam int BIT_CORE_READY  = 0;
  localparam int BIT_MAP_CLEARED = 1;
  localparam int BIT_EVICT_BUSY  = 4;
  localparam int BIT_CLEAR_BUSY  = 5;
  localparam int BIT_PENDING     = 6;
  localparam int BIT_BIST_RUN    = 7;
  localparam int BIT_EVICT_MISS  = 9;

  // bist_fail (bit 8) holds the last run's result and is not compared
  localparam logic [31:0] STATUS_MASK   = 32'hFFFF_FEFF;
  localparam logic [31:0] STATUS_REST   = 32'h0000_0003;
  localparam logic [31:0] STICKY_CLEAR  = 32'h0000_020E;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE   = 32'h20BA1001;

  // Keys of the check frame: x brick 1 to 8 at y brick 16, z brick 32
  localparam logic [20:0] KEY_FIRST   = {7'd1, 7'd16, 7'd32};
  localparam logic [20:0] KEY_MISSING = {7'd100, 7'd16, 7'd32};

  // Resets of a sweep point
  localparam int RESET_CORE        = 0;
  localparam int RESET_APB         = 1;
  localparam int RESET_TAP         = 2;
  localparam int RESET_TAP_STOPPED = 3;

  // Transfers between clocks
  localparam int XFER_COMMIT   = 0;
  localparam int XFER_EVICT    = 1;
  localparam int XFER_CLEAR    = 2;
  localparam int XFER_SCLEAR   = 3;
  localparam int XFER_SNAPSHOT = 4;
  localparam int XFER_BIST     = 5;

  // ====================================================================
  // Clocks
  // ====================================================================

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic tck         = 1'b0;
  bit   tck_running = 1'b1;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD / 2.0)  apb_pclk = ~apb_pclk;

  // TCK stops low
  always begin
    #(TCK_PERIOD / 2.0);
    tck = tck_running ? ~tck : 1'b0;
  end

  // ====================================================================
  // Design
  // ====================================================================

  logic        core_rst_n   = 1'b1;
  logic [63:0] depth_tdata  = '0;
  logic        depth_tvalid = 1'b0;
  logic        depth_tready;
  logic        depth_tuser  = 1'b0;
  logic        depth_tlast  = 1'b0;
  logic [63:0] vis_tdata;
  logic [7:0]  vis_tkeep;
  logic        vis_tvalid;
  logic        vis_tready   = 1'b1;
  logic        vis_tlast;
  logic        apb_presetn  = 1'b1;
  logic        apb_psel     = 1'b0;
  logic        apb_penable  = 1'b0;
  logic        apb_pwrite   = 1'b0;
  logic [11:0] apb_paddr    = '0;
  logic [31:0] apb_pwdata   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        trst_n       = 1'b1;
  logic        tms          = 1'b1;
  logic        tdi          = 1'b0;
  logic        tdo;
  logic [19:0] scan_out;

  oba_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .depth_tdata  (depth_tdata),
    .depth_tvalid (depth_tvalid),
    .depth_tready (depth_tready),
    .depth_tuser  (depth_tuser),
    .depth_tlast  (depth_tlast),
    .vis_tdata    (vis_tdata),
    .vis_tkeep    (vis_tkeep),
    .vis_tvalid   (vis_tvalid),
    .vis_tready   (vis_tready),
    .vis_tlast    (vis_tlast),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // Crossing state, read only to place the sweep windows
  wire probe_commit   = dut.u_control.u_apb_regs.commit_outstanding;
  wire probe_evict    = dut.u_control.u_apb_regs.evict_outstanding;
  wire probe_clear    = dut.u_control.u_apb_regs.clear_outstanding;
  wire probe_sclear   = dut.u_control.u_apb_regs.status_clear_outstanding;
  wire probe_snapshot = dut.u_control.u_status_snapshot.snapshot_toggle;
  wire probe_bist     = dut.u_control.u_bist_sequencer.start_pending;

  // ====================================================================
  // Points and failures
  // ====================================================================

  string sweep_name   = "none";
  string point_label  = "setup";
  int    errors       = 0;
  int    point_errors = 0;
  int    points       = 0;
  int    failures     = 0;

  function automatic void fail(input string message);
    errors++;
    point_errors++;
    if (point_errors <= POINT_MESSAGES) begin
      $display("ERROR %0.3f ns [%s] %s", $realtime, point_label, message);
    end
  endfunction

  task automatic point_begin(input string label);
    point_label  = label;
    point_errors = 0;
  endtask

  // A failed point may leave the block in any state, so the next point
  // starts from a long reset of every domain.
  task automatic point_end();
    points++;
    if (point_errors > 0) begin
      failures++;
      $display("MISS %s: %0d errors", point_label, point_errors);
      point_label = {point_label, " recovery"};
      hard_reset();
      traffic_check();
    end
    point_label = "between points";
  endtask

  // The design's assertions wait for the first core reset to end, since
  // before it the registers hold their start values.
  initial begin
    $assertoff;
    @(posedge core_rst_n);
    $asserton;
  end

  initial begin
    #(RUN_LIMIT_NS);
    $display("ERROR watchdog: run limit of %0.0f ns reached at [%s]", RUN_LIMIT_NS, point_label);
    $display("SWEEP %s: %0d points, %0d failures, stopped by the watchdog", sweep_name, points, failures + 1);
    $error("sweep stopped");
    $finish;
  end

  // ====================================================================
  // Handshakes during reset
  // ====================================================================

  // From the first edge that samples a reset low, no handshake is offered,
  // also on the slices' key links. Before the first reset has ended the
  // outputs hold their start values.
  bit monitor_armed = 1'b0;

  always @(posedge core_clk) begin
    if (monitor_armed && core_rst_n === 1'b0) begin
      if (depth_tready !== 1'b0) begin
        fail("depth_tready is high during core reset");
      end
      if (vis_tvalid !== 1'b0) begin
        fail("vis_tvalid is high during core reset");
      end
      if ((dut.key_valid & dut.key_ready) !== '0) begin
        fail($sformatf("slice key link transfers during core reset (key_valid %04b)", dut.key_valid));
      end else if (dut.key_ready !== '0) begin
        fail($sformatf("slice key_ready %04b during core reset", dut.key_ready));
      end
    end
  end

  // After a core reset depth_tready stays low until a COMMIT has been
  // answered without error.
  bit no_set_since_reset = 1'b1;

  always @(negedge core_rst_n) begin
    no_set_since_reset = 1'b1;
  end

  always @(posedge core_clk) begin
    if (monitor_armed && core_rst_n === 1'b1 && no_set_since_reset && depth_tready !== 1'b0) begin
      fail("depth_tready is high after a core reset before any commit");
    end
  end

  always @(posedge apb_pclk) begin
    if (monitor_armed && apb_presetn === 1'b0 && apb_psel && apb_penable && apb_pready !== 1'b0) begin
      fail("apb_pready answers an access during APB reset");
    end
  end

  always @(posedge tck) begin
    if (monitor_armed && trst_n === 1'b0 && tdo !== 1'b0) begin
      fail("tdo is not low during TAP reset");
    end
  end

  // ====================================================================
  // Visible list
  // ====================================================================

  int frames_seen     = 0;
  int frames_consumed = 0;
  int beats_in_frame  = 0;
  int frame_ids  [$];
  bit frame_new  [$];
  int done_ids   [$];
  bit done_new   [$];

  // Beats count from the first core reset on
  bit collect_armed = 1'b0;

  always @(negedge core_rst_n) begin
    collect_armed = 1'b1;
  end

  always @(posedge core_clk) begin
    if (!collect_armed) begin
      frames_seen = 0;
    end else if (core_rst_n === 1'b0) begin
      frame_ids.delete();
      frame_new.delete();
      beats_in_frame = 0;
    end else if (vis_tvalid === 1'b1 && vis_tready === 1'b1) begin
      take_beat();
    end
  end

  task automatic take_beat();
    bit legal;
    if (vis_tlast) begin
      legal = vis_tkeep inside {8'h03, 8'h0F, 8'h3F, 8'hFF} || (vis_tkeep == 8'h00 && beats_in_frame == 0);
    end else begin
      legal = vis_tkeep == 8'hFF;
    end
    if (!legal || $isunknown({vis_tkeep, vis_tlast})) begin
      fail($sformatf("vis_tkeep %02h with vis_tlast %0b after %0d beats", vis_tkeep, vis_tlast, beats_in_frame));
    end
    for (int entry = 0; entry < 4; entry++) begin
      if (vis_tkeep[2*entry +: 2] == 2'b11) begin
        frame_ids.push_back(int'(vis_tdata[16*entry +: 13]));
        frame_new.push_back(vis_tdata[16*entry + 15]);
      end
    end
    beats_in_frame++;
    if (vis_tlast) begin
      done_ids = frame_ids;
      done_new = frame_new;
      frame_ids.delete();
      frame_new.delete();
      beats_in_frame = 0;
      frames_seen++;
    end
  endtask

  // ====================================================================
  // APB master
  // ====================================================================

  // The master shares the APB reset, so it drops an access that the reset
  // meets before apb_pready.
  event    apb_setup;
  realtime apb_setup_time = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit error, output bit answered);
    int waits;
    @(negedge apb_pclk);
    apb_psel       = 1'b1;
    apb_penable    = 1'b0;
    apb_pwrite     = write;
    apb_paddr      = address;
    apb_pwdata     = value;
    apb_setup_time = $realtime;
    -> apb_setup;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits    = 0;
    answered = 1'b0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        answered = 1'b1;
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is unknown at %03h", address));
      end
      if (apb_presetn === 1'b0) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h not answered in %0d cycles", address, APB_WAIT_LIMIT));
        break;
      end
    end
    data  = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (answered) begin
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
        fail($sformatf("apb_pslverr is unknown at %03h", address));
      end
      if (error && !write && data !== 32'd0) begin
        fail($sformatf("read of %03h with pslverr returns %08h", address, data));
      end
      if (!error && !write && address == REG_STATUS && data[BIT_CORE_READY] !== 1'b1) begin
        fail($sformatf("STATUS answers %08h without pslverr", data));
      end
      if (!error && write && address == REG_COMMIT && value[0]) begin
        no_set_since_reset = 1'b0;
      end
    end
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit          error;
    bit          answered;
    apb_access(1'b1, address, value, data, error, answered);
    if (answered && error) begin
      fail($sformatf("write of %08h to %03h refused", value, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit answered;
    apb_access(1'b0, address, '0, data, error, answered);
    if (answered && error) begin
      fail($sformatf("read of %03h refused", address));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %03h: %08h, %08h expected under mask %08h", address, data, expected, mask));
    end
  endtask

  // The stated settle time is 8 APB cycles plus 8 core cycles
  task automatic settle();
    repeat (8) @(posedge apb_pclk);
    repeat (8) @(posedge core_clk);
    repeat (2) @(posedge apb_pclk);
  endtask

  task automatic poll_status(input logic [31:0] expected, input logic [31:0] mask, input real limit_ns,
                             input string what);
    logic [31:0] data;
    bit          error;
    bit          answered;
    realtime     limit;
    limit = $realtime + limit_ns;
    forever begin
      apb_access(1'b0, REG_STATUS, '0, data, error, answered);
      if (answered && !error && (data & mask) == (expected & mask)) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS %08h (pslverr %0b) after %0.0f ns", what, data, error, limit_ns));
        break;
      end
      repeat (2) @(posedge apb_pclk);
    end
  endtask

  task automatic wait_core_ready();
    poll_status(32'h1, 32'h1, READY_LIMIT_NS, "core_ready never rose");
  endtask

  // ====================================================================
  // TAP
  // ====================================================================

  event tap_update;
  bit   tap_at_reset = 1'b1;

  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_quiet_step(input bit mode);
    bit bit_out;
    tap_step(mode, 1'b0, bit_out);
    if (bit_out !== 1'b0) begin
      fail("tdo is not low outside the shift states");
    end
  endtask

  // The update takes place at the falling edge in Update-DR or Update-IR,
  // and tap_update marks it. A sweep may stop TCK there, low, and the TAP
  // then leaves Update-DR at the next rising edge once TCK runs again.
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    bit bit_out;
    data_out = '0;
    if (tap_at_reset) begin
      tap_quiet_step(1'b1);
      tap_quiet_step(1'b0);
      tap_at_reset = 1'b0;
    end
    tap_quiet_step(1'b1);
    if (instruction) begin
      tap_quiet_step(1'b1);
    end
    tap_quiet_step(1'b0);
    tap_quiet_step(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_quiet_step(1'b1);
    @(negedge tck);
    tms = 1'b0;
    tdi = 1'b0;
    -> tap_update;
    #0;
    if (tck_running) begin
      @(posedge tck);
    end
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("instruction register captured %04b", captured[3:0]));
    end
  endtask

  // After trst_n IDCODE is selected, so no instruction is loaded first
  task automatic tap_check_idcode();
    logic [31:0] captured;
    tap_scan(1'b0, 32, 32'hFFFF_FFFF, captured);
    if (captured !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %08h after TAP reset", captured));
    end
  endtask

  task automatic tap_bist_status(output logic [2:0] value);
    logic [31:0] captured;
    tap_instruction(IR_BIST_STATUS);
    tap_scan(1'b0, 3, 32'd0, captured);
    value = captured[2:0];
  endtask

  // ====================================================================
  // Depth input
  // ====================================================================

  function automatic logic [15:0] pixel_depth(input int brick);
    return 16'(256 * brick + 128);
  endfunction

  task automatic send_beat(input int first_brick, input bit user);
    int waited;
    @(negedge core_clk);
    for (int pixel = 0; pixel < 4; pixel++) begin
      depth_tdata[16*pixel +: 16] = pixel_depth(first_brick + pixel);
    end
    depth_tuser  = user;
    depth_tlast  = 1'b1;
    depth_tvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge core_clk);
      if (depth_tready === 1'b1 && core_rst_n === 1'b1) begin
        break;
      end
      waited++;
      if (waited > DEPTH_WAIT_LIMIT) begin
        fail("depth beat never taken");
        break;
      end
    end
    @(negedge core_clk);
    depth_tvalid = 1'b0;
    depth_tuser  = 1'b0;
    depth_tlast  = 1'b0;
  endtask

  // A frame is two rows of one beat, pixels at x bricks 1 to 8
  task automatic send_frame();
    send_beat(1, 1'b1);
    send_beat(5, 1'b0);
  endtask

  task automatic receive_frame(output bit received);
    realtime limit;
    limit    = $realtime + FRAME_LIMIT_NS;
    received = 1'b0;
    while (frames_seen == frames_consumed) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail("visible-list frame never closed");
        return;
      end
    end
    frames_consumed++;
    received = 1'b1;
    if (frames_seen != frames_consumed) begin
      fail($sformatf("%0d visible-list frames where one was expected", frames_seen - frames_consumed + 1));
      frames_consumed = frames_seen;
    end
  endtask

  // ====================================================================
  // Map check
  // ====================================================================

  int known_ids [$];

  function automatic int count_new();
    int count = 0;
    foreach (done_new[index]) begin
      count += done_new[index];
    end
    return count;
  endfunction

  // Sends the frame and checks its list: all entries new with distinct
  // IDs, which are then kept, or the kept IDs again with new_expected of
  // them new (an eviction re-allocates one brick).
  task automatic frame_check(input int new_expected);
    bit received;
    int sorted [$];
    send_frame();
    receive_frame(received);
    if (!received) begin
      return;
    end
    if (done_ids.size() != FRAME_KEYS) begin
      fail($sformatf("frame lists %0d entries, %0d expected", done_ids.size(), FRAME_KEYS));
      return;
    end
    if (count_new() != new_expected) begin
      fail($sformatf("frame lists %0d new bricks, %0d expected", count_new(), new_expected));
    end
    sorted = done_ids;
    sorted.sort();
    for (int index = 1; index < sorted.size(); index++) begin
      if (sorted[index] == sorted[index - 1]) begin
        fail($sformatf("brick ID %0d listed twice in one frame", sorted[index]));
      end
    end
    if (new_expected == FRAME_KEYS) begin
      known_ids = sorted;
    end else begin
      foreach (done_ids[index]) begin
        if (!done_new[index] && !(done_ids[index] inside {known_ids})) begin
          fail($sformatf("brick ID %0d listed as old but never allocated", done_ids[index]));
        end
      end
    end
  endtask

  // A frame under the set without keys: one empty beat
  task automatic empty_frame_check();
    bit received;
    send_frame();
    receive_frame(received);
    if (received && done_ids.size() != 0) begin
      fail($sformatf("frame under the set without keys lists %0d entries", done_ids.size()));
    end
  endtask

  // ====================================================================
  // Configuration
  // ====================================================================

  // One key per pixel: direction (1, 0, 0), and only sample 0 within
  // range. The second set moves every sample behind the camera.
  task automatic write_set(input bit with_keys);
    apb_write(REG_IMAGE_WIDTH,  32'd4);
    apb_write(REG_IMAGE_HEIGHT, 32'd2);
    apb_write(REG_BAND,         with_keys ? 32'd0 : 32'hFFFF);
    apb_write(REG_BAND_STEP,    with_keys ? 32'hFFFF : 32'd0);
    apb_write(REG_POS_X,        32'h0000);
    apb_write(REG_POS_Y,        32'h1000);
    apb_write(REG_POS_Z,        32'h2000);
    apb_write(REG_D0_X,         32'd4096);
  endtask

  // ====================================================================
  // Traffic check
  // ====================================================================

  // Commit the key set, clear the map, then one frame of new bricks and
  // the same frame again, with counters and status before and after.
  task automatic traffic_check();
    logic [31:0] keys_base;
    logic [31:0] entries_base;
    logic [31:0] frames_base;

    write_set(1'b1);
    apb_write(REG_COMMIT, 32'd1);
    apb_write(REG_STATUS_CLEAR, STICKY_CLEAR);
    apb_write(REG_MAP_CLEAR, 32'd1);
    poll_status(32'h1, 32'h31, READY_LIMIT_NS, "map clear never ended");

    settle();
    read_check(REG_STATUS, STATUS_REST | (1 << BIT_PENDING), STATUS_MASK);
    read_check(REG_FREE_IDS, FREE_AT_REST, 32'hFFFF_FFFF);
    apb_read(REG_KEYS, keys_base);
    apb_read(REG_ENTRIES, entries_base);
    apb_read(REG_FRAMES, frames_base);

    frame_check(FRAME_KEYS);
    frame_check(0);

    settle();
    read_check(REG_KEYS, keys_base + 2 * FRAME_KEYS, 32'hFFFF_FFFF);
    read_check(REG_ENTRIES, entries_base + 2 * FRAME_KEYS, 32'hFFFF_FFFF);
    read_check(REG_FRAMES, frames_base + 2, 32'hFFFF_FFFF);
    read_check(REG_FREE_IDS, FREE_AT_REST - FRAME_KEYS, 32'hFFFF_FFFF);
    read_check(REG_STATUS, STATUS_REST, STATUS_MASK);
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  real reset_length [4] = '{CORE_RESET_CYCLES * CORE_PERIOD, APB_RESET_CYCLES * APB_PERIOD,
                            TAP_RESET_CYCLES * TCK_PERIOD, CORE_RESET_CYCLES * CORE_PERIOD};
  string reset_name [4] = '{"core", "apb", "tap", "tap_stopped"};

  // tms is high at the first TCK edge after trst_n rises. With TCK stopped
  // the clock starts again one period after the release.
  task automatic pulse_reset(input int which);
    unique case (which)
      RESET_CORE: begin
        core_rst_n = 1'b0;
        #(reset_length[which]);
        core_rst_n = 1'b1;
      end
      RESET_APB: begin
        apb_presetn = 1'b0;
        #(reset_length[which]);
        apb_presetn = 1'b1;
      end
      RESET_TAP, RESET_TAP_STOPPED: begin
        tms    = 1'b1;
        trst_n = 1'b0;
        #(reset_length[which]);
        trst_n       = 1'b1;
        tap_at_reset = 1'b1;
        if (which == RESET_TAP_STOPPED) begin
          #(TCK_PERIOD);
          tck_running = 1'b1;
        end
      end
    endcase
  endtask

  // The port monitors rest during the recovery of a failed point
  task automatic hard_reset();
    monitor_armed = 1'b0;
    tck_running   = 1'b1;
    vis_tready    = 1'b1;
    depth_tvalid  = 1'b0;
    tms           = 1'b1;
    core_rst_n    = 1'b0;
    apb_presetn   = 1'b0;
    trst_n        = 1'b0;
    #(4 * TCK_PERIOD);
    core_rst_n    = 1'b1;
    apb_presetn   = 1'b1;
    trst_n        = 1'b1;
    tap_at_reset  = 1'b1;
    wait_core_ready();
    frames_consumed = frames_seen;
    monitor_armed   = 1'b1;
  endtask

  // ====================================================================
  // Sweep windows
  // ====================================================================

  // Each window runs from the start of the request (APB setup phase, TAP
  // update or snapshot toggle) until the acknowledgement is seen at the
  // requesting end, measured once without a reset.
  int      window_cycles [6];
  realtime start_time;
  event    start_event;
  bit      command_ok;

  function automatic string transfer_name(input int kind);
    string names [6] = '{"commit", "evict", "clear", "status_clear", "snapshot", "bist"};
    return names[kind];
  endfunction

  task automatic wait_acknowledged(input int kind);
    unique case (kind)
      XFER_COMMIT: begin
        wait (probe_commit === 1'b1);
        wait (probe_commit === 1'b0);
      end
      XFER_EVICT: begin
        wait (probe_evict === 1'b1);
        wait (probe_evict === 1'b0);
      end
      XFER_CLEAR: begin
        wait (probe_clear === 1'b1);
        wait (probe_clear === 1'b0);
      end
      XFER_SCLEAR: begin
        wait (probe_sclear === 1'b1);
        wait (probe_sclear === 1'b0);
      end
      XFER_SNAPSHOT: begin
        @(probe_snapshot);
      end
      default: begin
        wait (probe_bist === 1'b1);
        wait (probe_bist === 1'b0);
      end
    endcase
  endtask

  // Without a reset (which < 0), and across a TAP reset, a command whose
  // write completed without error must take effect.
  function automatic bit must_happen(input int which);
    return (which < 0 || which >= RESET_TAP) && command_ok;
  endfunction

  // ====================================================================
  // Transfers
  // ====================================================================

  logic [31:0] base_keys;
  logic [31:0] base_entries;
  logic [31:0] base_frames;
  logic [31:0] base_evictions;
  logic [31:0] base_free;
  logic [31:0] base_status;

  task automatic prepare(input int kind);
    unique case (kind)
      XFER_COMMIT: begin
        write_set(1'b0);
      end
      XFER_EVICT: begin
        apb_write(REG_EVICT_KEY, 32'(KEY_FIRST));
        settle();
        apb_read(REG_EVICTIONS, base_evictions);
      end
      XFER_CLEAR: begin
        apb_write(REG_STATUS_CLEAR, 32'h2);
        settle();
        read_check(REG_STATUS, STATUS_REST & ~32'h2, STATUS_MASK);
      end
      XFER_SCLEAR: begin
        apb_write(REG_EVICT_KEY, 32'(KEY_MISSING));
        apb_write(REG_EVICT, 32'd1);
        poll_status(32'h1, 32'h11, READY_LIMIT_NS, "eviction never ended");
        settle();
        read_check(REG_STATUS, STATUS_REST | (1 << BIT_EVICT_MISS), STATUS_MASK);
      end
      XFER_SNAPSHOT: begin
        settle();
        apb_read(REG_KEYS, base_keys);
        apb_read(REG_ENTRIES, base_entries);
        apb_read(REG_FRAMES, base_frames);
        apb_read(REG_EVICTIONS, base_evictions);
        apb_read(REG_FREE_IDS, base_free);
        apb_read(REG_STATUS, base_status);
      end
      XFER_BIST: begin
        tap_instruction(IR_BIST_START);
      end
    endcase
  endtask

  function automatic logic [11:0] command_address(input int kind);
    unique case (kind)
      XFER_COMMIT: return REG_COMMIT;
      XFER_EVICT:  return REG_EVICT;
      XFER_CLEAR:  return REG_MAP_CLEAR;
      default:     return REG_STATUS_CLEAR;
    endcase
  endfunction

  // Starts the transfer, marks its start and keeps the bus busy with
  // reads until the window and the longest reset have passed.
  task automatic issue(input int kind, input int which, input bit stop_tck);
    logic [31:0] data;
    bit          error;
    bit          answered;
    realtime     finish;
    command_ok = 1'b0;
    unique case (kind)
      XFER_SNAPSHOT: begin
        @(probe_snapshot);
        start_time = $realtime;
        -> start_event;
      end
      XFER_BIST: begin
        fork
          begin
            @(tap_update);
            start_time = $realtime;
            if (stop_tck) begin
              tck_running = 1'b0;
            end
            -> start_event;
          end
          begin
            logic [31:0] captured;
            tap_scan(1'b0, 1, 32'd1, captured);
          end
        join
        command_ok = 1'b1;
      end
      default: begin
        fork
          begin
            @(apb_setup);
            start_time = apb_setup_time;
            -> start_event;
          end
          apb_access(1'b1, command_address(kind), kind == XFER_SCLEAR ? STICKY_CLEAR : 32'd1, data, error,
                     answered);
        join
        command_ok = answered && !error;
      end
    endcase
    finish = start_time + (window_cycles[kind] + 2) * CORE_PERIOD + TAP_RESET_CYCLES * TCK_PERIOD + 20.0;
    while ($realtime < finish) begin
      apb_access(1'b0, kind == XFER_SNAPSHOT ? REG_KEYS : REG_STATUS, '0, data, error, answered);
      window_read_check(kind, which, data, error, answered);
    end
  endtask

  // The core's counters stand still during the snapshot sweep, so every
  // KEYS read answered without error returns the count from before the
  // point, or zero once a core reset has cleared it. A status clear shows
  // both of its bits cleared or neither, unless a core reset has set
  // map_cleared again.
  task automatic window_read_check(input int kind, input int which, input logic [31:0] data, input bit error,
                                   input bit answered);
    if (!answered || error) begin
      return;
    end
    if (kind == XFER_SNAPSHOT && data !== base_keys && !(which == RESET_CORE && data == 32'd0)) begin
      fail($sformatf("KEYS read %0d during the window, %0d expected", data, base_keys));
    end
    if (kind == XFER_SCLEAR && which != RESET_CORE && data[BIT_MAP_CLEARED] != data[BIT_EVICT_MISS]) begin
      fail($sformatf("STATUS %08h during the window: status clear seen in part", data));
    end
  endtask

  // ====================================================================
  // Outcome checks
  // ====================================================================

  // After a core reset every transfer ends alike: the block initialized,
  // counters and sticky bits from reset, no set and no memory test.
  task automatic core_reset_outcome();
    settle();
    read_check(REG_STATUS, STATUS_REST, STATUS_MASK);
    read_check(REG_KEYS, 32'd0, 32'hFFFF_FFFF);
    read_check(REG_ENTRIES, 32'd0, 32'hFFFF_FFFF);
    read_check(REG_FRAMES, 32'd0, 32'hFFFF_FFFF);
    read_check(REG_EVICTIONS, 32'd0, 32'hFFFF_FFFF);
    read_check(REG_FREE_IDS, FREE_AT_REST, 32'hFFFF_FFFF);
    if (depth_tready !== 1'b0) begin
      fail("depth_tready is high after a core reset before any commit");
    end
  endtask

  // A memory test that has started is either run to its end or cut by a
  // core reset. Either way no second run may follow.
  int full_runs = 0;

  task automatic bist_outcome(input int which, input bit must_start);
    logic [31:0] data;
    logic [2:0]  value;
    bit          error;
    bit          answered;
    realtime     limit;

    // BIST_STATUS is {running, fail, done}
    tap_bist_status(value);
    if (which == RESET_CORE && value !== 3'b000) begin
      fail($sformatf("BIST_STATUS %03b after a core reset, 000 expected", value));
    end
    if (must_start && value[2] !== 1'b1) begin
      fail($sformatf("memory test never started, BIST_STATUS %03b", value));
    end
    note_outcome(XFER_BIST, which, value[2] === 1'b1);

    if (value[2] === 1'b1 && full_runs < 3) begin
      full_runs++;
      poll_status(32'h1, 32'h81, BIST_LIMIT_NS, "memory test never ended");
      tap_bist_status(value);
      if (value !== 3'b001) begin
        fail($sformatf("BIST_STATUS %03b after a run, 001 expected", value));
      end
    end else if (value[2] === 1'b1) begin
      pulse_reset(RESET_CORE);
      wait_core_ready();
    end

    // No second run
    limit = $realtime + 1000.0;
    while ($realtime < limit) begin
      apb_access(1'b0, REG_STATUS, '0, data, error, answered);
      if (error || data[BIT_BIST_RUN]) begin
        fail($sformatf("a second memory test started (STATUS %08h, pslverr %0b)", data, error));
        break;
      end
    end
  endtask

  // Taken and dropped commands, by transfer and reset
  int taken_count   [string];
  int dropped_count [string];

  function automatic void note_outcome(input int kind, input int which, input bit taken);
    string key;
    if (which < 0) begin
      return;
    end
    key = {transfer_name(kind), " ", reset_name[which]};
    if (!taken_count.exists(key)) begin
      taken_count[key]   = 0;
      dropped_count[key] = 0;
    end
    if (taken) begin
      taken_count[key]++;
    end else begin
      dropped_count[key]++;
    end
  endfunction

  task automatic outcome(input int kind, input int which);
    logic [31:0] data;
    bit          received;

    if (which == RESET_CORE && kind != XFER_BIST) begin
      core_reset_outcome();
      return;
    end

    unique case (kind)
      // The set without keys is active at the next frame if the commit
      // was taken, and the key set stays active if not.
      XFER_COMMIT: begin
        settle();
        apb_read(REG_STATUS, data);
        if (must_happen(which) && !data[BIT_PENDING]) begin
          fail("commit lost");
        end
        note_outcome(kind, which, data[BIT_PENDING]);
        if (data[BIT_PENDING]) begin
          empty_frame_check();
        end else begin
          frame_check(0);
        end
      end

      XFER_EVICT: begin
        int evicted;
        poll_status(32'h1, 32'h11, READY_LIMIT_NS, "eviction never ended");
        settle();
        apb_read(REG_EVICTIONS, data);
        evicted = int'(data - base_evictions);
        read_check(REG_STATUS, STATUS_REST, STATUS_MASK);
        if (evicted > 1) begin
          fail($sformatf("one EVICT write evicted %0d bricks", evicted));
        end
        if (must_happen(which) && evicted != 1) begin
          fail("eviction lost");
        end
        note_outcome(kind, which, evicted == 1);
        frame_check(evicted == 1 ? 1 : 0);
      end

      XFER_CLEAR: begin
        poll_status(32'h1, 32'h31, READY_LIMIT_NS, "map clear never ended");
        settle();
        apb_read(REG_STATUS, data);
        if ((data & STATUS_MASK & ~32'h2) !== (STATUS_REST & ~32'h2)) begin
          fail($sformatf("STATUS %08h after map clear", data));
        end
        if (must_happen(which) && !data[BIT_MAP_CLEARED]) begin
          fail("map clear lost");
        end
        note_outcome(kind, which, data[BIT_MAP_CLEARED]);
        frame_check(data[BIT_MAP_CLEARED] ? FRAME_KEYS : 0);
      end

      // One mask clears both bits or neither
      XFER_SCLEAR: begin
        settle();
        apb_read(REG_STATUS, data);
        if (data[BIT_MAP_CLEARED] != data[BIT_EVICT_MISS]) begin
          fail($sformatf("STATUS %08h: status clear taken in part", data));
        end
        if (must_happen(which) && data[BIT_MAP_CLEARED]) begin
          fail("status clear lost");
        end
        note_outcome(kind, which, !data[BIT_MAP_CLEARED]);
        if ((data & STATUS_MASK & ~32'h202) !== (STATUS_REST & ~32'h2)) begin
          fail($sformatf("STATUS %08h after status clear", data));
        end
      end

      XFER_SNAPSHOT: begin
        settle();
        read_check(REG_KEYS, base_keys, 32'hFFFF_FFFF);
        read_check(REG_ENTRIES, base_entries, 32'hFFFF_FFFF);
        read_check(REG_FRAMES, base_frames, 32'hFFFF_FFFF);
        read_check(REG_EVICTIONS, base_evictions, 32'hFFFF_FFFF);
        read_check(REG_FREE_IDS, base_free, 32'hFFFF_FFFF);
        read_check(REG_STATUS, base_status, STATUS_MASK);
      end

      XFER_BIST: begin
        bist_outcome(which, which == RESET_APB || which < 0);
      end
    endcase

    if (which == RESET_APB) begin
      read_check(REG_EVICT_KEY, 32'd0, 32'hFFFF_FFFF);
      read_check(REG_IMAGE_WIDTH, 32'd0, 32'hFFFF_FFFF);
    end
  endtask

  // ====================================================================
  // Transfer sweep
  // ====================================================================

  task automatic measure_window(input int kind);
    realtime end_time;
    point_begin({transfer_name(kind), " window"});
    prepare(kind);
    fork
      issue(kind, -1, 1'b0);
      begin
        @(start_event);
        wait_acknowledged(kind);
        end_time = $realtime;
      end
    join
    window_cycles[kind] = int'((end_time - start_time) / CORE_PERIOD) + 1;
    $display("%s window: %0d core cycles (%0.1f ns)", transfer_name(kind), window_cycles[kind],
             end_time - start_time);
    outcome(kind, -1);
    traffic_check();
    point_end();
  endtask

  // Steps are one core cycle for the APB transfers and the snapshot, and
  // half a cycle for the short TAP crossing. The small lead keeps reset
  // edges off the clock edges.
  task automatic sweep_transfer(input int kind, input int which);
    int  steps;
    real step;
    step  = kind == XFER_BIST ? CORE_PERIOD / 2.0 : CORE_PERIOD;
    steps = kind == XFER_BIST ? 2 * window_cycles[kind] + 2 : window_cycles[kind] + 1;
    for (int offset = 0; offset < steps; offset++) begin
      point_begin($sformatf("%s %s reset at +%0.3f ns", transfer_name(kind), reset_name[which],
                            0.1 + offset * step));
      prepare(kind);
      fork
        issue(kind, which, which == RESET_TAP_STOPPED);
        begin
          @(start_event);
          #(0.1 + offset * step);
          pulse_reset(which);
        end
      join
      wait (core_rst_n && apb_presetn && trst_n && tck_running);
      if (which >= RESET_TAP) begin
        tap_check_idcode();
      end
      wait_core_ready();
      outcome(kind, which);
      traffic_check();
      point_end();
    end
  endtask

  // ====================================================================
  // Staggered resets
  // ====================================================================

  // All three resets, the second and third each a gap after the one
  // before, while a frame waits at the stalled output and reads run.
  task automatic stagger_point(input int order [3], input real gap);
    bit stop_reads;
    point_begin($sformatf("stagger %s,%s,%s gap %0.3f ns", reset_name[order[0]], reset_name[order[1]],
                          reset_name[order[2]], gap));
    vis_tready = 1'b0;
    send_frame();
    fork
      wait (vis_tvalid === 1'b1);
      repeat (4000) @(posedge core_clk);
    join_any
    disable fork;
    if (vis_tvalid !== 1'b1) begin
      fail("no visible-list beat waits at the stalled output");
    end
    repeat (7) @(posedge core_clk);
    stop_reads = 1'b0;
    fork
      begin
        #0.1;
        fork
          pulse_reset(order[0]);
          begin #(gap);       pulse_reset(order[1]); end
          begin #(2.0 * gap); pulse_reset(order[2]); end
        join
        stop_reads = 1'b1;
      end
      while (!stop_reads) begin
        logic [31:0] data;
        bit          error;
        bit          answered;
        apb_access(1'b0, REG_STATUS, '0, data, error, answered);
      end
    join
    vis_tready = 1'b1;
    frames_consumed = frames_seen;
    after_all_resets(1'b1);
    point_end();
  endtask

  task automatic after_all_resets(input bit strict);
    logic [2:0] value;
    monitor_armed = 1'b1;
    wait_core_ready();
    if (strict) begin
      core_reset_outcome();
    end else begin
      poll_status(32'h1, 32'hF1, BIST_LIMIT_NS, "block never came to rest");
    end
    read_check(REG_EVICT_KEY, 32'd0, 32'hFFFF_FFFF);
    read_check(REG_IMAGE_WIDTH, 32'd0, 32'hFFFF_FFFF);
    tap_check_idcode();
    tap_bist_status(value);
    if (strict && value !== 3'b000) begin
      fail($sformatf("BIST_STATUS %03b after reset, 000 expected", value));
    end
    if (frames_seen != frames_consumed) begin
      fail("visible-list frame after the reset before any depth beat");
      frames_consumed = frames_seen;
    end
    traffic_check();
  endtask

  task automatic sweep_stagger();
    int  orders [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    real gaps [6] = '{CORE_PERIOD, 3.0 * CORE_PERIOD, APB_PERIOD, 3.0 * APB_PERIOD, TCK_PERIOD,
                      0.5 * CORE_PERIOD};
    foreach (orders[order]) begin
      foreach (gaps[gap]) begin
        stagger_point(orders[order], gaps[gap]);
      end
    end
  endtask

  // ====================================================================
  // Random start
  // ====================================================================

  // The design starts from random register and memory values. Resets come
  // together from time zero, or one at a time in the order given after a
  // spell of running unreset.
  task automatic random_start(input string order_text);
    int order [3];
    bit core_last;
    point_begin({"random start ", order_text});
    if (order_text == "together") begin
      fork
        pulse_reset(RESET_CORE);
        pulse_reset(RESET_APB);
        pulse_reset(RESET_TAP);
      join
      core_last = 1'b1;
    end else begin
      foreach (order[index]) begin
        unique case (order_text[index])
          "c": order[index] = RESET_CORE;
          "a": order[index] = RESET_APB;
          "t": order[index] = RESET_TAP;
          default: fail($sformatf("unknown reset order %s", order_text));
        endcase
      end
      core_rst_n  = 1'b1;
      apb_presetn = 1'b1;
      trst_n      = 1'b1;
      #(3.3 * TCK_PERIOD);
      foreach (order[index]) begin
        pulse_reset(order[index]);
        #(2.7 * APB_PERIOD);
      end
      core_last = order[2] == RESET_CORE;
    end
    after_all_resets(core_last);
    point_end();
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    string transfers;
    string order_text;
    int    kinds [$];

    if ($value$plusargs("random=%s", order_text)) begin
      sweep_name = {"random_", order_text};
      random_start(order_text);
    end else begin
      fork
        pulse_reset(RESET_CORE);
        pulse_reset(RESET_APB);
        pulse_reset(RESET_TAP);
      join
      point_begin("first reset");
      after_all_resets(1'b1);
      point_end();

      if (!$value$plusargs("sweep=%s", transfers)) begin
        transfers = "commit";
      end
      sweep_name = transfers;
      if (transfers == "stagger") begin
        sweep_stagger();
      end else begin
        for (int kind = 0; kind < 6; kind++) begin
          if (transfer_name(kind) == transfers) begin
            kinds.push_back(kind);
          end
        end
        if (kinds.size() == 0) begin
          fail($sformatf("unknown sweep %s", transfers));
        end
        foreach (kinds[index]) begin
          measure_window(kinds[index]);
          for (int which = RESET_CORE; which <= RESET_TAP_STOPPED; which++) begin
            if (which != RESET_TAP_STOPPED || kinds[index] == XFER_BIST) begin
              sweep_transfer(kinds[index], which);
            end
          end
        end
      end
    end

    foreach (taken_count[key]) begin
      $display("OUTCOME %s reset: taken at %0d points, dropped at %0d", key, taken_count[key],
               dropped_count[key]);
    end
    $display("SWEEP %s: %0d points, %0d failures, %0.1f us simulated", sweep_name, points, failures,
             $realtime / 1000.0);
    if (failures > 0) begin
      $error("sweep %s failed", sweep_name);
    end
    $finish;
  end

endmodule
