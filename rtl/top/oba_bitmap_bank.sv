// ----------------------------------------------------------------------
// oba_bitmap_bank.sv    Visited bitmap of one frame parity
// ----------------------------------------------------------------------

module oba_bitmap_bank
  import oba_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Initialization
  input  logic                  fill_active,
  input  logic [10:0]           fill_index,

  // Test-and-set
  input  logic                  request_valid,
  input  logic [BRICK_BITS-1:0] request_id,
  input  logic                  take,
  output logic                  decided,
  output logic                  seen,

  // Background clear
  input  logic                  clear_start,
  output logic                  clean,

  // Macro test port
  input  sram_bist_t            bist,
  output logic [31:0]           rdata
);

  // ====================================================================
  // Word registers
  // ====================================================================

  // Two words are held in front of the macro. A miss reads the new word,
  // and the displaced word is written back in the cycle its successor's
  // data arrives, so reads and writes never meet on the port and every
  // write is based on the latest copy of its word.
  logic [1:0]       held_valid;
  logic [1:0][7:0]  held_address;
  logic [1:0][31:0] held_data;
  logic [1:0]       held_dirty;
  logic             least_recent;
  logic             read_pending;
  logic             clearing;
  logic [7:0]       clear_address;

  logic [7:0]       word;
  logic [4:0]       bit_index;
  logic [31:0]      bit_mask;
  logic [1:0]       hit;
  logic             hit_any;
  logic             hit_index;
  logic [31:0]      hit_word;
  logic             victim;
  logic             write_back;
  logic             issue_read;

  assign word      = request_id[12:5];
  assign bit_index = request_id[4:0];
  assign bit_mask  = 32'd1 << bit_index;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      hit[k] = held_valid[k] && (held_address[k] == word);
    end
  end

  assign hit_any   = hit != 2'b00;
  assign hit_index = hit[1];
  assign hit_word  = held_data[hit_index];

  assign decided    = request_valid && (read_pending || hit_any) && take;
  assign seen       = read_pending ? rdata[bit_index] : hit_word[bit_index];
  assign issue_read = request_valid && !read_pending && !hit_any;

  assign victim     = !held_valid[0] ? 1'b0 : (!held_valid[1] ? 1'b1 : least_recent);
  assign write_back = read_pending && held_valid[victim] && held_dirty[victim];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= issue_read;
    end
  end

  // The bit is set only when the answer is taken, so a request that waits
  // finds the bit as it was.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid   <= '0;
      held_address <= '0;
      held_data    <= '0;
      held_dirty   <= '0;
      least_recent <= 1'b0;
    end else if (clear_start) begin
      held_valid <= '0;
      held_dirty <= '0;
    end else if (read_pending) begin
      held_valid[victim]   <= 1'b1;
      held_address[victim] <= word;
      held_data[victim]    <= take ? (rdata | bit_mask) : rdata;
      held_dirty[victim]   <= take && !rdata[bit_index];
      least_recent         <= !victim;
    end else if (request_valid && hit_any && take) begin
      held_data[hit_index]  <= hit_word | bit_mask;
      held_dirty[hit_index] <= held_dirty[hit_index] || !hit_word[bit_index];
      least_recent          <= !hit_index;
    end
  end

  // A request is only made while its word is not being cleared
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(request_valid && (clearing || !clean)));

  // ====================================================================
  // Background clear
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b0;
      clear_address <= '0;
      clean         <= 1'b0;
    end else if (fill_active) begin
      clearing <= 1'b0;
      if (fill_index == 11'd255) begin
        clean <= 1'b1;
      end
    end else if (clear_start) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      clean         <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
        clean    <= 1'b1;
      end
    end
  end

  // ====================================================================
  // Macro
  // ====================================================================

  logic        map_ce;
  logic        map_we;
  logic [7:0]  map_addr;
  logic [31:0] map_wdata;

  always_comb begin
    map_ce    = 1'b0;
    map_we    = 1'b0;
    map_addr  = '0;
    map_wdata = '0;
    if (fill_active) begin
      map_ce   = (fill_index[10:8] == 3'd0);
      map_we   = 1'b1;
      map_addr = fill_index[7:0];
    end else if (clearing) begin
      map_ce   = 1'b1;
      map_we   = 1'b1;
      map_addr = clear_address;
    end else if (write_back) begin
      map_ce    = 1'b1;
      map_we    = 1'b1;
      map_addr  = held_address[victim];
      map_wdata = held_data[victim];
    end else if (issue_read) begin
      map_ce   = 1'b1;
      map_addr = word;
    end
  end

  oba_sram_256x32 u_map (
    .clk     (clk),
    .ce      (map_ce),
    .we      (map_we),
    .addr    (map_addr),
    .wdata   (map_wdata),
    .rdata   (rdata),
    .scan_en (scan_en),
    .bist    (bist)
  );

endmodule
