// ----------------------------------------------------------------------
// oba_top_scan_tb.sv    Scan shift testbench of the top netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module oba_top_scan_tb;

  localparam real CORE_PERIOD_NS = 1.157;
  localparam real APB_PERIOD_NS  = 5.0;
  localparam int  CORE_RESET     = 8;
  localparam int  APB_RESET      = 4;
  localparam int  TAP_RESET      = 4;
  localparam int  APB_LIMIT      = 100;
  localparam int  READY_LIMIT_US = 10;
  localparam int  FRAME_LIMIT    = 2000;

  localparam logic [11:0] REG_COMMIT       = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IMAGE_WIDTH  = 12'h100;
  localparam logic [11:0] REG_IMAGE_HEIGHT = 12'h104;
  localparam logic [11:0] REG_BAND         = 12'h108;
  localparam logic [11:0] REG_BAND_STEP    = 12'h10C;
  localparam logic [11:0] REG_POS_X        = 12'h110;
  localparam logic [11:0] REG_POS_Y        = 12'h114;
  localparam logic [11:0] REG_POS_Z        = 12'h118;
  localparam logic [11:0] REG_D0_X         = 12'h120;

  logic        shift_clock;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        shift_done;
  logic        shift_passed;
  logic        tck         = 1'b0;
  logic        trst_n      = 1'b1;
  logic        core_rst_n  = 1'b1;
  logic        apb_presetn = 1'b1;

  logic        depth_tvalid = 1'b0;
  logic [63:0] depth_tdata  = '0;
  logic        depth_tuser  = 1'b0;
  logic        depth_tlast  = 1'b0;
  logic        depth_tready;
  logic [63:0] vis_tdata;
  logic [7:0]  vis_tkeep;
  logic        vis_tvalid;
  logic        vis_tready   = 1'b0;
  logic        vis_tlast;
  logic        apb_psel     = 1'b0;
  logic        apb_penable  = 1'b0;
  logic        apb_pwrite   = 1'b0;
  logic [11:0] apb_paddr    = '0;
  logic [31:0] apb_pwdata   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  int errors = 0;

  oba_scan_shift #(.CHAINS(20)) u_shift (
    .shift_clock (shift_clock),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .done        (shift_done),
    .passed      (shift_passed)
  );

  // TCK runs at its own period, although no chain holds a TCK flop.
  always #20.0 tck = ~tck;

  // The core and APB chains shift on one clock. After the shift each
  // clock runs at its functional period.
  logic core_clock = 1'b0;
  logic apb_clock  = 1'b0;
  logic core_clk;
  logic apb_pclk;

  always #(CORE_PERIOD_NS / 2.0) core_clock = ~core_clock;
  always #(APB_PERIOD_NS / 2.0) apb_clock = ~apb_clock;

  assign core_clk = shift_done ? core_clock : shift_clock;
  assign apb_pclk = shift_done ? apb_clock : shift_clock;

  // The reset pins stay released in shift, and test_mode takes them past
  // the reset synchronizers.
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
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ====================================================================
  // Macro enables in shift
  // ====================================================================

  // Shift must never enable one of the 20 macros. They are found by their
  // instance names in the final netlists.
  logic [19:0] macro_enable;
  int          enable_checks = 0;

  assign macro_enable = {dut.u_slice3.\u_pool.g_bank[3].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice3.\u_pool.g_bank[2].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice3.\u_pool.g_bank[1].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice3.\u_pool.g_bank[0].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice2.\u_pool.g_bank[3].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice2.\u_pool.g_bank[2].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice2.\u_pool.g_bank[1].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice2.\u_pool.g_bank[0].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice1.\u_pool.g_bank[3].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice1.\u_pool.g_bank[2].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice1.\u_pool.g_bank[1].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice1.\u_pool.g_bank[0].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice0.\u_pool.g_bank[3].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice0.\u_pool.g_bank[2].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice0.\u_pool.g_bank[1].u_bank.u_sram.u_macro .ce_in,
                         dut.u_slice0.\u_pool.g_bank[0].u_bank.u_sram.u_macro .ce_in,
                         dut.\u_free_list.u_free_list.u_macro .ce_in,
                         dut.\u_dispatch.u_root_table.u_macro .ce_in,
                         dut.\u_bitmap.g_bank[1].u_bank.u_map.u_macro .ce_in,
                         dut.\u_bitmap.g_bank[0].u_bank.u_map.u_macro .ce_in};

  always @(macro_enable or scan_en) begin
    if (scan_en === 1'b1 && macro_enable !== 20'd0) begin
      $display("SCAN FAIL: macro ce_in %b while scan_en is high at time %0t", macro_enable, $time);
      errors++;
    end
  end

  always @(posedge shift_clock) begin
    if (scan_en === 1'b1) begin
      enable_checks++;
    end
  end

  // ====================================================================
  // APB
  // ====================================================================

  // The access phase is sampled at the falling edge of apb_pclk, before
  // the rising edge that completes it.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit error);
    int waits;
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = value;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits       = 0;
    while (apb_pready !== 1'b1 && waits < APB_LIMIT) begin
      @(negedge apb_pclk);
      waits++;
    end
    data  = apb_prdata;
    error = apb_pslverr !== 1'b0;
    if (waits >= APB_LIMIT) begin
      $display("SCAN FAIL: APB access to %03h never completed", address);
      errors++;
      error = 1'b1;
    end
    @(posedge apb_pclk);
    #0.1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit          error;
    apb_access(1'b1, address, value, data, error);
    if (error) begin
      $display("SCAN FAIL: write of %08h to %03h refused", value, address);
      errors++;
    end
  endtask

  // ====================================================================
  // Visible list
  // ====================================================================

  // Entries of the frame being received, and the frames closed so far
  logic [15:0] frame_entries [$];
  logic [15:0] closed_frames [$][$];
  bit          cut_seen = 1'b0;

  always @(negedge core_clock) begin
    if (shift_done && core_rst_n && vis_tvalid === 1'b1 && vis_tready === 1'b1) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (vis_tkeep[2 * entry +: 2] === 2'b11) begin
          frame_entries.push_back(vis_tdata[16 * entry +: 16]);
        end else if (vis_tkeep[2 * entry +: 2] !== 2'b00) begin
          $display("SCAN FAIL: vis_tkeep %b", vis_tkeep);
          errors++;
        end
      end
      if (vis_tlast === 1'b1) begin
        closed_frames.push_back(frame_entries);
        frame_entries.delete();
      end
    end
  end

  // Four-pixel frame of one row whose first pixel is at depth 256 mm
  task automatic send_frame();
    int waited;
    @(negedge core_clock);
    depth_tdata  = 64'd256;
    depth_tuser  = 1'b1;
    depth_tlast  = 1'b1;
    depth_tvalid = 1'b1;
    waited       = 0;
    while (depth_tready !== 1'b1 && waited < FRAME_LIMIT) begin
      @(negedge core_clock);
      waited++;
    end
    @(posedge core_clock);
    #0.1;
    depth_tvalid = 1'b0;
    depth_tuser  = 1'b0;
    depth_tlast  = 1'b0;
    if (waited >= FRAME_LIMIT) begin
      $display("SCAN FAIL: depth beat not taken");
      errors++;
    end
  endtask

  task automatic wait_frames(input int count);
    int waited;
    waited = 0;
    while (closed_frames.size() < count && waited < FRAME_LIMIT) begin
      @(negedge core_clock);
      waited++;
    end
    if (closed_frames.size() < count) begin
      $display("SCAN FAIL: %0d of %0d frames closed", closed_frames.size(), count);
      errors++;
    end
  endtask

  // ====================================================================
  // Resets after shift, then traffic
  // ====================================================================

  // With D0_X = 4096, BAND 0 and BAND_STEP 256, a pixel at 256 mm walks
  // pos_x through 0x2180 to 0x2480, so it gives the four keys x = 0x21 to
  // 0x24 with y = z = 0x20, and the other pixels give none. The first
  // frame lists four new bricks, and the second the same four IDs, not new.
  initial begin
    logic [31:0] status;
    bit          error;
    real         start_ns;
    wait (shift_done === 1'b1);
    if (enable_checks == 0) begin
      $display("SCAN FAIL: no shift cycle checked the macro enables");
      errors++;
    end else begin
      $display("SCAN macro ce_in low in %0d shift cycles", enable_checks);
    end

    // Resets at their minimum lengths
    // All three fall at the same instant. No chain holds the TAP and nothing
    // has reset it yet, so its BIST start toggle is still X, and trst_n must
    // hold the core end of that handshake before the core reset ends. A
    // trst_n that waited for a falling edge of TCK came after an 8-cycle
    // core reset. Each reset rises after its own count of rising edges.
    @(negedge core_clock);
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    trst_n      = 1'b0;
    fork
      begin
        repeat (CORE_RESET) @(posedge core_clock);
        #0.1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET) @(posedge apb_clock);
        #0.1;
        apb_presetn = 1'b1;
      end
      begin
        repeat (TAP_RESET) @(posedge tck);
        #0.1;
        trst_n = 1'b1;
      end
    join
    vis_tready = 1'b1;

    // Initialization, seen through STATUS.core_ready
    start_ns = $realtime;
    do begin
      apb_access(1'b0, REG_STATUS, 32'd0, status, error);
    end while ((error || status[0] !== 1'b1) && $realtime - start_ns < READY_LIMIT_US * 1000.0);
    if (error || status[0] !== 1'b1) begin
      $display("SCAN FAIL: core_ready never rose after the resets");
      errors++;
    end

    apb_write(REG_IMAGE_WIDTH,  32'd4);
    apb_write(REG_IMAGE_HEIGHT, 32'd1);
    apb_write(REG_BAND,         32'd0);
    apb_write(REG_BAND_STEP,    32'd256);
    apb_write(REG_POS_X,        32'h2080);
    apb_write(REG_POS_Y,        32'h2080);
    apb_write(REG_POS_Z,        32'h2080);
    apb_write(REG_D0_X,         32'd4096);
    apb_write(REG_COMMIT,       32'd1);

    send_frame();
    send_frame();
    wait_frames(2);
    if (closed_frames.size() >= 2) begin
      logic [15:0] first  [$];
      logic [15:0] second [$];
      first  = closed_frames[0];
      second = closed_frames[1];
      first.sort();
      second.sort();
      $display("SCAN after reset: frame 0 entries %p, frame 1 entries %p", first, second);
      if (first.size() != 4 || second.size() != 4) begin
        $display("SCAN FAIL: frames of %0d and %0d entries, 4 each expected", first.size(), second.size());
        errors++;
      end else begin
        for (int entry = 0; entry < 4; entry++) begin
          if (first[entry][15] !== 1'b1 || second[entry][15] !== 1'b0 ||
              first[entry][12:0] !== second[entry][12:0] ||
              (entry > 0 && first[entry][12:0] === first[entry - 1][12:0])) begin
            $display("SCAN FAIL: entry %0d of the frames is %04h and %04h", entry, first[entry],
                     second[entry]);
            errors++;
          end
        end
      end
    end

    if (shift_passed && errors == 0) begin
      $display("SCAN PASS: shift, macro enables, resets and traffic");
    end else begin
      $display("SCAN FAIL: %0d errors after the shift", errors);
      $error("scan run failed");
    end
    $finish;
  end

endmodule
