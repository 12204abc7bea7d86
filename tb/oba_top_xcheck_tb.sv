// ----------------------------------------------------------------------
// oba_top_xcheck_tb.sv    Unknown-value check of top outputs
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module oba_top_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.157;
  localparam real APB_PERIOD_NS  = 5.0;
  localparam real TCK_PERIOD_NS  = 40.0;

  // Reset lengths of the specification, in cycles of each domain
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int TAP_RESET_CYCLES  = 4;

  localparam int READY_LIMIT_NS = 20000;
  localparam int FRAME_LIMIT    = 3000;
  localparam int IDLE_CYCLES    = 400;
  localparam int REPORT_LIMIT   = 10;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_COMMIT       = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IMAGE_WIDTH  = 12'h100;
  localparam logic [11:0] REG_IMAGE_HEIGHT = 12'h104;
  localparam logic [31:0] ID_VALUE         = 32'h0BA1_0101;
  localparam logic [31:0] IDCODE_VALUE     = 32'h20BA_1001;

  // ====================================================================
  // Clocks and design
  // ====================================================================

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tck      = 1'b0;
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD_NS / 2.0)  apb_pclk = ~apb_pclk;
  always #(TCK_PERIOD_NS / 2.0)  tck      = ~tck;

  logic        core_rst_n;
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
  logic        apb_presetn;
  logic        apb_psel     = 1'b0;
  logic        apb_penable  = 1'b0;
  logic        apb_pwrite   = 1'b0;
  logic [11:0] apb_paddr    = '0;
  logic [31:0] apb_pwdata   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        trst_n;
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

  // ====================================================================
  // Unknown values at the outputs
  // ====================================================================

  // Each domain's outputs are checked from the end of its own reset, and
  // the data of a stream or read whenever it is valid.
  int errors       = 0;
  int core_checked = 0;
  int apb_checked  = 0;
  int tck_checked  = 0;
  bit core_watch   = 1'b0;
  bit apb_watch    = 1'b0;
  bit tck_watch    = 1'b0;

  function automatic void report(input string message);
    if (errors < REPORT_LIMIT) begin
      $display("XCHECK %0.3f ns: %s", $realtime, message);
    end
    errors++;
  endfunction

  always @(negedge core_clk) begin
    if (core_watch) begin
      core_checked++;
      if ($isunknown(depth_tready)) report($sformatf("depth_tready is %b", depth_tready));
      if ($isunknown(vis_tvalid))   report($sformatf("vis_tvalid is %b", vis_tvalid));
      if ($isunknown(scan_out))     report($sformatf("scan_out is %b", scan_out));
      if (vis_tvalid === 1'b1 && $isunknown({vis_tlast, vis_tkeep})) begin
        report($sformatf("vis_tlast %b, vis_tkeep %b", vis_tlast, vis_tkeep));
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_watch) begin
      apb_checked++;
      if ($isunknown(apb_pready))  report($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) report($sformatf("apb_pslverr is %b", apb_pslverr));
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        report($sformatf("apb_prdata is %h", apb_prdata));
      end
    end
  end

  always @(posedge tck) begin
    if (tck_watch) begin
      tck_checked++;
      if ($isunknown(tdo)) report($sformatf("tdo is %b", tdo));
    end
  end

  // ====================================================================
  // APB
  // ====================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output logic error);
    @(posedge apb_pclk);
    #0.1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = value;
    @(posedge apb_pclk);
    #0.1;
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge apb_pclk);
    end
    data  = apb_prdata;
    error = apb_pslverr;
    #0.1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb_access(1'b1, address, value, data, error);
    if (error !== 1'b0) begin
      report($sformatf("write of %03h answered pslverr %b", address, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, 32'd0, data, error);
  endtask

  // ====================================================================
  // TAP
  // ====================================================================

  task automatic tap_step(input bit mode, input bit data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // IDCODE is the instruction after Test-Logic-Reset.
  task automatic tap_read_idcode();
    logic [31:0] code;
    logic        ignored;
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 31, 1'b0, code[index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    if (code !== IDCODE_VALUE) begin
      report($sformatf("IDCODE read %h", code));
    end
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  // The resets fall from unknown shortly after the start, so that the
  // asynchronous reset of each synchronizer sees an edge. Each is held for
  // its minimum length, then released.
  initial begin
    #0.1;
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    trst_n      = 1'b0;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    core_watch = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    #0.1;
    apb_presetn = 1'b1;
    apb_watch   = 1'b1;
  end

  initial begin
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    #0.1;
    trst_n    = 1'b1;
    tck_watch = 1'b1;
  end

  initial begin
    logic [31:0] data;
    logic        error;
    int          waited;
    bit          frame_seen;

    wait (core_watch && apb_watch && tck_watch);

    // Registers while the core initializes, then the ready wait
    apb_read(REG_ID, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      report($sformatf("ID read %h, pslverr %b", data, error));
    end
    tap_read_idcode();
    data = '0;
    while (data[0] !== 1'b1 && $realtime < READY_LIMIT_NS) begin
      apb_read(REG_STATUS, data, error);
    end
    if (data[0] !== 1'b1) begin
      report("core_ready never rose");
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // One frame of one beat: four pixels on one key
    apb_write(REG_IMAGE_WIDTH, 32'd4);
    apb_write(REG_IMAGE_HEIGHT, 32'd1);
    apb_write(REG_COMMIT, 32'd1);
    @(negedge core_clk);
    depth_tdata  = {4{16'd1000}};
    depth_tuser  = 1'b1;
    depth_tlast  = 1'b1;
    depth_tvalid = 1'b1;
    @(posedge core_clk);
    while (depth_tready !== 1'b1) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    depth_tvalid = 1'b0;
    depth_tuser  = 1'b0;
    depth_tlast  = 1'b0;

    frame_seen = 1'b0;
    waited     = 0;
    while (!frame_seen && waited < FRAME_LIMIT) begin
      @(posedge core_clk);
      frame_seen = vis_tvalid === 1'b1 && vis_tready && vis_tlast === 1'b1;
      waited++;
    end
    if (!frame_seen) begin
      report("no visible-list beat with vis_tlast");
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);
    apb_read(REG_STATUS, data, error);
    if (error !== 1'b0) begin
      report("STATUS read answered pslverr");
    end

    $display("XCHECK top: %0d core, %0d APB and %0d TCK cycles checked, %0d faults", core_checked,
             apb_checked, tck_checked, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("unknown values at the top outputs");
    end
    $finish;
  end

endmodule
