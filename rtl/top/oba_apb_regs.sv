// ----------------------------------------------------------------------
// oba_apb_regs.sv    APB slave and register map
// ----------------------------------------------------------------------

module oba_apb_regs
  import oba_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_ready_far,

  output config_t     held_config,
  output logic        commit_toggle,
  output logic        evict_toggle,
  output logic [20:0] held_evict_key,
  output logic        clear_toggle,
  output logic        status_clear_toggle,
  output logic [4:0]  held_clear_mask,

  input  logic        snapshot_toggle_far,
  output logic        snapshot_ack,
  input  logic [31:0] snapshot_keys,
  input  logic [31:0] snapshot_drops,
  input  logic [31:0] snapshot_entries,
  input  logic [31:0] snapshot_frames,
  input  logic [31:0] snapshot_evictions,
  input  logic [12:0] snapshot_free_ids,
  input  logic [12:0] snapshot_min_free_ids,
  input  logic [9:1]  snapshot_status,
  input  logic        snapshot_commit_ack,
  input  logic        snapshot_evict_ack,
  input  logic        snapshot_clear_ack,
  input  logic        snapshot_status_clear_ack
);

  // ====================================================================
  // Register addresses (word index)
  // ====================================================================

  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_COMMIT       = 10'h001;
  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_STATUS_CLEAR = 10'h003;
  localparam logic [9:0] WORD_EVICT_KEY    = 10'h004;
  localparam logic [9:0] WORD_EVICT        = 10'h005;
  localparam logic [9:0] WORD_MAP_CLEAR    = 10'h006;
  localparam logic [9:0] WORD_KEYS         = 10'h008;
  localparam logic [9:0] WORD_DROPS        = 10'h009;
  localparam logic [9:0] WORD_ENTRIES      = 10'h00A;
  localparam logic [9:0] WORD_FRAMES       = 10'h00B;
  localparam logic [9:0] WORD_EVICTIONS    = 10'h00C;
  localparam logic [9:0] WORD_FREE_IDS     = 10'h00D;
  localparam logic [9:0] WORD_MIN_FREE_IDS = 10'h00E;
  localparam logic [9:0] WORD_IMAGE_WIDTH  = 10'h040;
  localparam logic [9:0] WORD_IMAGE_HEIGHT = 10'h041;
  localparam logic [9:0] WORD_BAND         = 10'h042;
  localparam logic [9:0] WORD_BAND_STEP    = 10'h043;
  localparam logic [9:0] WORD_POS_X        = 10'h044;
  localparam logic [9:0] WORD_POS_Y        = 10'h045;
  localparam logic [9:0] WORD_POS_Z        = 10'h046;
  localparam logic [9:0] WORD_D0_X         = 10'h048;
  localparam logic [9:0] WORD_D0_Y         = 10'h049;
  localparam logic [9:0] WORD_D0_Z         = 10'h04A;
  localparam logic [9:0] WORD_DU_X         = 10'h04C;
  localparam logic [9:0] WORD_DU_Y         = 10'h04D;
  localparam logic [9:0] WORD_DU_Z         = 10'h04E;
  localparam logic [9:0] WORD_DV_X         = 10'h050;
  localparam logic [9:0] WORD_DV_Y         = 10'h051;
  localparam logic [9:0] WORD_DV_Z         = 10'h052;

  localparam logic [31:0] ID_VALUE = 32'h0BA1_0101;

  logic       pair_rst_n;
  logic [9:0] word;
  logic       access_phase;
  logic       write_done;

  assign pair_rst_n   = rst_n && core_rst_n;
  assign word         = apb_paddr[11:2];
  assign access_phase = apb_psel && apb_penable;

  // ====================================================================
  // Core ready
  // ====================================================================

  // The local copy of the core reset clears the level at once, so no access
  // is taken in the cycles before the synchronized level falls. The APB
  // reset leaves the synchronizer alone, so core_ready is known in the
  // first cycle after an APB reset.
  logic core_ready_sync;
  logic core_ready;

  oba_sync #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk   (apb_pclk),
    .rst_n (core_rst_n),
    .d     (core_ready_far),
    .q     (core_ready_sync)
  );

  assign core_ready = core_ready_sync && core_rst_n;

  // ====================================================================
  // Status snapshot copy
  // ====================================================================

  logic        snapshot_pending;
  logic [1:0]  copy_count;
  logic        copy_ready;
  logic [31:0] copy_keys;
  logic [31:0] copy_drops;
  logic [31:0] copy_entries;
  logic [31:0] copy_frames;
  logic [31:0] copy_evictions;
  logic [12:0] copy_free_ids;
  logic [12:0] copy_min_free_ids;
  logic [9:1]  copy_status;
  logic        copy_commit_ack;
  logic        copy_evict_ack;
  logic        copy_clear_ack;
  logic        copy_status_clear_ack;

  oba_toggle_receive u_snapshot_receive (
    .clk        (apb_pclk),
    .rst_n      (pair_rst_n),
    .toggle_in  (snapshot_toggle_far),
    .take       (1'b1),
    .pending    (snapshot_pending),
    .reference  (snapshot_ack)
  );

  always_ff @(posedge apb_pclk) begin
    if (!pair_rst_n) begin
      copy_keys         <= '0;
      copy_drops        <= '0;
      copy_entries      <= '0;
      copy_frames       <= '0;
      copy_evictions    <= '0;
      copy_free_ids     <= '0;
      copy_min_free_ids <= '0;
      copy_status       <= '0;
    end else if (snapshot_pending) begin
      copy_keys         <= snapshot_keys;
      copy_drops        <= snapshot_drops;
      copy_entries      <= snapshot_entries;
      copy_frames       <= snapshot_frames;
      copy_evictions    <= snapshot_evictions;
      copy_free_ids     <= snapshot_free_ids;
      copy_min_free_ids <= snapshot_min_free_ids;
      copy_status       <= snapshot_status;
    end
  end

  // The acknowledges are kept through an APB reset, like the toggles that
  // they answer, so that a request in flight stays outstanding until the
  // core has taken it.
  always_ff @(posedge apb_pclk) begin
    if (!core_rst_n) begin
      copy_commit_ack       <= 1'b0;
      copy_evict_ack        <= 1'b0;
      copy_clear_ack        <= 1'b0;
      copy_status_clear_ack <= 1'b0;
    end else if (snapshot_pending) begin
      copy_commit_ack       <= snapshot_commit_ack;
      copy_evict_ack        <= snapshot_evict_ack;
      copy_clear_ack        <= snapshot_clear_ack;
      copy_status_clear_ack <= snapshot_status_clear_ack;
    end
  end

  // The copy is whole again after two snapshots have arrived since a reset:
  // the core sends the second only after the first was acknowledged, so it
  // was taken after the reset. Core registers wait for it.
  always_ff @(posedge apb_pclk) begin
    if (!pair_rst_n) begin
      copy_count <= '0;
    end else if (snapshot_pending && !copy_ready) begin
      copy_count <= copy_count + 1'b1;
    end
  end

  assign copy_ready = copy_count == 2'd2;

  // ====================================================================
  // Status as seen from APB
  // ====================================================================

  // Every acknowledge returns inside the snapshot, so a request stays
  // outstanding until a snapshot taken after the core has acted arrives.
  // Status bits of that snapshot are then never older than the request.
  logic       commit_outstanding;
  logic       evict_outstanding;
  logic       clear_outstanding;
  logic       status_clear_outstanding;
  logic [4:0] waiting_clear_mask;
  logic [3:0] masked_sticky;
  logic       evict_busy;
  logic       clear_busy;
  logic       config_pending;
  logic [9:0] status_word;

  assign commit_outstanding       = commit_toggle != copy_commit_ack;
  assign evict_outstanding        = evict_toggle != copy_evict_ack;
  assign clear_outstanding        = clear_toggle != copy_clear_ack;
  assign status_clear_outstanding = status_clear_toggle != copy_status_clear_ack;

  // An eviction waits for a clear not yet seen in a snapshot, or it would
  // run on the cleared map
  assign evict_busy     = evict_outstanding || clear_outstanding || copy_status[4];
  assign clear_busy     = clear_outstanding || copy_status[5];
  assign config_pending = commit_outstanding || copy_status[6];

  // Sticky bits under a clear not yet seen by the core read as cleared
  assign masked_sticky = (status_clear_outstanding ? held_clear_mask[3:0] : 4'b0000) | waiting_clear_mask[3:0]
                         | clear_write_mask[3:0];

  assign status_word = {
    copy_status[9] && !masked_sticky[3],
    copy_status[8],
    copy_status[7],
    config_pending,
    clear_busy,
    evict_busy,
    copy_status[3] && !masked_sticky[2],
    copy_status[2] && !masked_sticky[1],
    copy_status[1] && !masked_sticky[0],
    core_ready
  };

  // ====================================================================
  // Address decode
  // ====================================================================

  config_t     staging;
  logic [20:0] evict_key;
  logic        mapped;
  logic        core_backed;
  logic        read_only;
  logic [31:0] read_value;

  always_comb begin
    mapped      = 1'b1;
    core_backed = 1'b0;
    read_only   = 1'b0;
    read_value  = '0;
    unique case (word)
      WORD_ID: begin
        read_only  = 1'b1;
        read_value = ID_VALUE;
      end
      WORD_COMMIT:       core_backed = 1'b1;
      WORD_STATUS: begin
        core_backed = 1'b1;
        read_only   = 1'b1;
        read_value  = {22'd0, status_word};
      end
      WORD_STATUS_CLEAR: core_backed = 1'b1;
      WORD_EVICT_KEY:    read_value = {11'd0, evict_key};
      WORD_EVICT:        core_backed = 1'b1;
      WORD_MAP_CLEAR:    core_backed = 1'b1;
      WORD_KEYS: begin
        core_backed = 1'b1;
        read_only   = 1'b1;
        read_value  = copy_keys;
      end
      WORD_DROPS: begin
        core_backed = 1'b1;
        read_only   = 1'b1;
        read_value  = copy_drops;
      end
      WORD_ENTRIES: begin
        core_backed = 1'b1;
        read_only   = 1'b1;
        read_value  = copy_entries;
      end
      WORD_FRAMES: begin
        core_backed = 1'b1;
        read_only   = 1'b1;
        read_value  = copy_frames;
      end
      WORD_EVICTIONS: begin
        core_backed = 1'b1;
        read_only   = 1'b1;
        read_value  = copy_evictions;
      end
      WORD_FREE_IDS: begin
        core_backed = 1'b1;
        read_only   = 1'b1;
        read_value  = {19'd0, copy_free_ids};
      end
      WORD_MIN_FREE_IDS: begin
        core_backed = 1'b1;
        read_only   = 1'b1;
        read_value  = {19'd0, copy_min_free_ids};
      end
      WORD_IMAGE_WIDTH:  read_value = {21'd0, staging.image_width};
      WORD_IMAGE_HEIGHT: read_value = {21'd0, staging.image_height};
      WORD_BAND:         read_value = {16'd0, staging.band};
      WORD_BAND_STEP:    read_value = {16'd0, staging.band_step};
      WORD_POS_X:        read_value = {16'd0, staging.position[0]};
      WORD_POS_Y:        read_value = {16'd0, staging.position[1]};
      WORD_POS_Z:        read_value = {16'd0, staging.position[2]};
      WORD_D0_X:         read_value = {14'd0, staging.dir_origin[0]};
      WORD_D0_Y:         read_value = {14'd0, staging.dir_origin[1]};
      WORD_D0_Z:         read_value = {14'd0, staging.dir_origin[2]};
      WORD_DU_X:         read_value = {14'd0, staging.dir_column[0]};
      WORD_DU_Y:         read_value = {14'd0, staging.dir_column[1]};
      WORD_DU_Z:         read_value = {14'd0, staging.dir_column[2]};
      WORD_DV_X:         read_value = {14'd0, staging.dir_row[0]};
      WORD_DV_Y:         read_value = {14'd0, staging.dir_row[1]};
      WORD_DV_Z:         read_value = {14'd0, staging.dir_row[2]};
      default:           mapped = 1'b0;
    endcase
  end

  // ====================================================================
  // Transfer response
  // ====================================================================

  logic command_bit;
  logic fixed_error;
  logic busy_error;
  logic access_error;
  logic access_wait;

  assign command_bit = apb_pwdata[0];

  // An access to a core register waits while the copy of the status is not
  // whole, and a COMMIT also while the last one is outstanding. Refusals
  // that read the copy are judged only once the access no longer waits.
  assign fixed_error  = !mapped || (core_backed && !core_ready) || (apb_pwrite && read_only);
  assign busy_error   = (apb_pwrite && command_bit && (word == WORD_EVICT) && evict_busy)
                        || (apb_pwrite && command_bit && (word == WORD_MAP_CLEAR)
                            && (clear_busy || evict_outstanding));
  assign access_wait  = !fixed_error && core_backed
                        && (!copy_ready || (apb_pwrite && command_bit && (word == WORD_COMMIT)
                                            && commit_outstanding));
  assign access_error = fixed_error || busy_error;

  // Response registered in the setup phase
  // A transfer selected during reset gets its response once the reset has
  // ended, so it waits instead of completing with reset values. An access
  // that must wait keeps pready low and is judged again every cycle, with
  // the data read again, and it ends with pslverr if the core leaves the
  // ready state meanwhile.
  logic        response_valid;
  logic        response_ready;
  logic        response_error;
  logic        response_core;
  logic [31:0] response_data;

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_ready <= 1'b0;
      response_error <= 1'b0;
      response_core  <= 1'b0;
      response_data  <= '0;
    end else if (apb_psel && !response_valid) begin
      response_valid <= 1'b1;
      response_ready <= !access_wait;
      response_error <= access_error;
      response_core  <= core_backed;
      response_data  <= (apb_pwrite || access_error) ? 32'd0 : read_value;
    end else if (!apb_psel || (access_phase && apb_pready)) begin
      response_valid <= 1'b0;
    end else if (access_phase && !response_ready) begin
      response_ready <= !access_wait;
      response_error <= access_error;
      response_data  <= (apb_pwrite || access_error) ? 32'd0 : read_value;
    end
  end

  // The response flops clear on the first edge of a reset, so the reset
  // itself holds pready low until then. A core reset that falls after the
  // setup phase turns a core-backed response into an error at once.
  assign apb_pready  = response_valid && response_ready && rst_n;
  assign apb_pslverr = response_error || (response_core && !core_ready);
  assign apb_prdata  = apb_pslverr ? 32'd0 : response_data;

  assign write_done = access_phase && apb_pready && apb_pwrite && !apb_pslverr;

  // ====================================================================
  // Staging set and eviction key
  // ====================================================================

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      staging   <= '0;
      evict_key <= '0;
    end else if (write_done) begin
      unique case (word)
        WORD_EVICT_KEY:    evict_key               <= apb_pwdata[20:0];
        WORD_IMAGE_WIDTH:  staging.image_width     <= apb_pwdata[10:0];
        WORD_IMAGE_HEIGHT: staging.image_height    <= apb_pwdata[10:0];
        WORD_BAND:         staging.band            <= apb_pwdata[15:0];
        WORD_BAND_STEP:    staging.band_step       <= apb_pwdata[15:0];
        WORD_POS_X:        staging.position[0]     <= apb_pwdata[15:0];
        WORD_POS_Y:        staging.position[1]     <= apb_pwdata[15:0];
        WORD_POS_Z:        staging.position[2]     <= apb_pwdata[15:0];
        WORD_D0_X:         staging.dir_origin[0]   <= apb_pwdata[17:0];
        WORD_D0_Y:         staging.dir_origin[1]   <= apb_pwdata[17:0];
        WORD_D0_Z:         staging.dir_origin[2]   <= apb_pwdata[17:0];
        WORD_DU_X:         staging.dir_column[0]   <= apb_pwdata[17:0];
        WORD_DU_Y:         staging.dir_column[1]   <= apb_pwdata[17:0];
        WORD_DU_Z:         staging.dir_column[2]   <= apb_pwdata[17:0];
        WORD_DV_X:         staging.dir_row[0]      <= apb_pwdata[17:0];
        WORD_DV_Y:         staging.dir_row[1]      <= apb_pwdata[17:0];
        WORD_DV_Z:         staging.dir_row[2]      <= apb_pwdata[17:0];
        default: ;
      endcase
    end
  end

  // ====================================================================
  // Requests to the core
  // ====================================================================

  // Held data is stable while its request is outstanding, and a new
  // request waits for the previous acknowledge, so the core reads stable
  // data. The toggles are cleared only by the APB copy of the core reset,
  // while the core end is itself in reset and takes them as its reference.
  // The APB reset leaves toggles, held data and the status clear in flight
  // alone, so it creates no event and a request in flight is taken whole.
  //
  // A write's completion can meet the asynchronous edge of a reset, so it
  // enables single flops only: the toggles, and the flag of a status clear
  // that finds another in flight. The held words follow what the request
  // would send whenever their request is not outstanding, so they take no
  // enable from the write, and the mask bits beside the flag are
  // registered without one.
  logic       commit_write;
  logic       evict_write;
  logic       clear_write;
  logic       status_clear_write;
  logic [4:0] status_clear_bits;
  logic       status_clear_late;
  logic [4:0] status_clear_late_bits;
  logic [4:0] clear_write_mask;
  logic [4:0] clear_send_mask;
  logic       status_clear_send;

  assign commit_write       = write_done && (word == WORD_COMMIT) && command_bit;
  assign evict_write        = write_done && (word == WORD_EVICT) && command_bit;
  assign clear_write        = write_done && (word == WORD_MAP_CLEAR) && command_bit;
  assign status_clear_write = write_done && (word == WORD_STATUS_CLEAR);
  assign status_clear_bits  = {apb_pwdata[10:9], apb_pwdata[3:1]};

  // A status clear written while one is in flight is merged one cycle
  // later, from the flag and the registered bits
  always_ff @(posedge apb_pclk) begin
    if (!core_rst_n) begin
      status_clear_late <= 1'b0;
    end else begin
      status_clear_late <= status_clear_write && status_clear_outstanding;
    end
  end

  always_ff @(posedge apb_pclk) begin
    status_clear_late_bits <= status_clear_bits;
  end

  assign clear_write_mask  = status_clear_late ? status_clear_late_bits : 5'b00000;
  assign clear_send_mask   = waiting_clear_mask | clear_write_mask
                             | ((access_phase && apb_pwrite && (word == WORD_STATUS_CLEAR))
                                ? status_clear_bits : 5'b00000);
  assign status_clear_send = !status_clear_outstanding
                             && (((waiting_clear_mask | clear_write_mask) != 5'b00000)
                                 || (status_clear_write && (status_clear_bits != 5'b00000)));

  always_ff @(posedge apb_pclk) begin
    if (!core_rst_n) begin
      commit_toggle       <= 1'b0;
      evict_toggle        <= 1'b0;
      clear_toggle        <= 1'b0;
      status_clear_toggle <= 1'b0;
    end else begin
      if (commit_write) begin
        commit_toggle <= !commit_toggle;
      end
      if (evict_write) begin
        evict_toggle <= !evict_toggle;
      end
      if (clear_write) begin
        clear_toggle <= !clear_toggle;
      end
      if (status_clear_send) begin
        status_clear_toggle <= !status_clear_toggle;
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!commit_outstanding) begin
      held_config <= staging;
    end
    if (!evict_outstanding) begin
      held_evict_key <= evict_key;
    end
    if (!status_clear_outstanding) begin
      held_clear_mask <= clear_send_mask;
    end
  end

  // Status clears that wait for the one in flight. Once none is in flight
  // a waiting mask is always sent, so it then returns to zero whatever the
  // write does.
  always_ff @(posedge apb_pclk) begin
    if (!core_rst_n) begin
      waiting_clear_mask <= 5'b00000;
    end else if (!status_clear_outstanding) begin
      waiting_clear_mask <= 5'b00000;
    end else begin
      waiting_clear_mask <= waiting_clear_mask | clear_write_mask;
    end
  end

endmodule
