// ----------------------------------------------------------------------
// oba_key_filter.sv    Recent-key filter of the ray front end
// ----------------------------------------------------------------------

module oba_key_filter (
  input  logic        core_clk,
  input  logic        clear,
  input  logic        check_valid,
  input  logic        check_eof,
  input  logic [20:0] check_key,
  output logic        pass
);

  localparam int ENTRIES = 8;

  logic [20:0]        entry_key [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_match;
  logic               match;
  logic               insert;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_match[i] = entry_valid[i] && (entry_key[i] == check_key);
    end
  end

  assign match  = |entry_match;
  assign pass   = check_valid && (check_eof || !match);
  assign insert = check_valid && !check_eof && !match;

  // Newest key enters at 0, the oldest leaves at the far end
  always_ff @(posedge core_clk) begin
    if (insert) begin
      entry_key[0] <= check_key;
      for (int i = 1; i < ENTRIES; i++) begin
        entry_key[i] <= entry_key[i-1];
      end
    end
  end

  // An end-of-frame marker empties the filter for the next frame
  always_ff @(posedge core_clk) begin
    if (clear) begin
      entry_valid <= '0;
    end else if (check_valid && check_eof) begin
      entry_valid <= '0;
    end else if (insert) begin
      entry_valid <= {entry_valid[ENTRIES-2:0], 1'b1};
    end
  end

endmodule
