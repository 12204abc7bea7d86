// ----------------------------------------------------------------------
// oba_tap.sv    IEEE 1149.1 test access port
// ----------------------------------------------------------------------

module oba_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tck_rst_n,
  input  logic       core_rst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       bist_start_toggle,
  input  logic [2:0] bist_status_far
);

  // ====================================================================
  // Instructions and identification
  // ====================================================================

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE   = 32'h20BA_1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // ====================================================================
  // Controller
  // ====================================================================

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // The test port resets asynchronously from trst_n, so the port can be
  // reset while TCK is stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ====================================================================
  // Instruction register
  // ====================================================================

  // The shift stage captures and shifts on the rising edge of TCK, and the
  // instruction is latched from it on the falling edge in Update-IR, as
  // IEEE 1149.1 asks.
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else begin
      unique case (state)
        CAPTURE_IR: instruction_shift <= IR_CAPTURE;
        SHIFT_IR:   instruction_shift <= {tdi, instruction_shift[3:1]};
        default: ;
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else begin
      unique case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        UPDATE_IR:        instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // ====================================================================
  // Data registers
  // ====================================================================

  // One shift register serves every data register. Its length follows
  // the instruction (32, 3 or 1 bits) and TDO always takes bit 0.
  logic [2:0]  status_sample;
  logic [2:0]  status_last;
  logic [2:0]  bist_status;
  logic [31:0] data_shift;

  oba_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (bist_status_far),
    .q     (status_sample)
  );

  // The three levels are synchronized bit by bit, so a sample taken while
  // the core changes two of them can mix the old and the new state. The
  // core changes them at most once in many TCK periods, so two equal
  // samples in a row are a state that the core has held, and only such a
  // pair is passed on to the capture.
  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      status_last <= '0;
      bist_status <= '0;
    end else begin
      status_last <= status_sample;
      if (status_sample == status_last) begin
        bist_status <= status_sample;
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else begin
      unique case (state)
        CAPTURE_DR: begin
          unique case (instruction)
            IR_IDCODE:      data_shift <= IDCODE_VALUE;
            IR_BIST_STATUS: data_shift <= {29'd0, bist_status};
            default:        data_shift <= '0;
          endcase
        end

        SHIFT_DR: begin
          unique case (instruction)
            IR_IDCODE:      data_shift       <= {tdi, data_shift[31:1]};
            IR_BIST_STATUS: data_shift[2:0]  <= {tdi, data_shift[2:1]};
            default:        data_shift[0]    <= tdi;
          endcase
        end

        default: ;
      endcase
    end
  end

  // ====================================================================
  // BIST start
  // ====================================================================

  // Update-DR latches the start on the falling edge of TCK, as IEEE 1149.1
  // has the parallel output of a data register latched. The toggle is
  // cleared by the core reset and not by trst_n: the core end takes it as
  // its reference while its own reset lasts, so neither reset creates a
  // start, and a trst_n takes back no start that was made before it.
  always_ff @(negedge tck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_start_toggle <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == IR_BIST_START) && data_shift[0]) begin
      bist_start_toggle <= !bist_start_toggle;
    end
  end

  // ====================================================================
  // Test data out
  // ====================================================================

  logic tdo_next;

  always_comb begin
    unique case (state)
      SHIFT_IR: tdo_next = instruction_shift[0];
      SHIFT_DR: tdo_next = data_shift[0];
      default:  tdo_next = 1'b0;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
