module event_control (
  input  logic            clk,
  input  logic            reset,

  input  logic [3:0]      header_present,
  input  logic [3:0][11:0] header_id,
  output logic [3:0]      header_accept,
  output logic [3:0]      header_drop,
  output logic            ingest_enable,

  input  logic [3:0]      pipe_busy,
  input  logic [3:0]      clear_busy,
  output logic            active_bank,

  output logic            readout_start,
  input  logic            readout_busy,
  input  logic            density_done,

  input  logic            cluster_valid,
  input  logic [11:0]     cluster_id,
  output logic            cluster_free,

  output logic            correction_start,
  output logic            correction_mismatch,
  input  logic            correction_done,

  output logic            count_deposit_event,
  output logic [3:0]      count_deposit_event_drop,
  output logic            count_corrected_event,
  output logic            count_mismatch,
  output logic            count_cluster_event_drop,
  output logic            count_density_release,

  output logic [3:0]      status
);

  // an event is behind when it trails by one to three event spacings of 18
  // the bunch counter wraps at 3564, so two IDs below it are compared modulo 3564 (532
  // less than the 12-bit difference across the wrap); any other pair modulo 4096
  localparam logic [11:0] ORBIT_LENGTH = 12'd3564;

  function automatic logic is_behind(input logic [11:0] ahead, input logic [11:0] behind);
    logic [11:0] difference;
    difference = ahead - behind;
    if (ahead < ORBIT_LENGTH && behind < ORBIT_LENGTH && ahead < behind) begin
      difference = difference - 12'd532;
    end
    return difference == 12'd18 || difference == 12'd36 || difference == 12'd54;
  endfunction

  // bank clearing after reset
  logic clear_seen_q;
  logic ingest_enable_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_seen_q <= 1'b0;
      ingest_enable_q <= 1'b0;
    end else begin
      if (|clear_busy) begin
        clear_seen_q <= 1'b1;
      end
      ingest_enable_q <= clear_seen_q & ~|clear_busy;
    end
  end

  assign ingest_enable = ingest_enable_q;

  // deposit barrier
  typedef enum logic [1:0] {
    BARRIER_WAIT,
    BARRIER_DECIDE,
    BARRIER_SETTLE
  } barrier_state_t;

  barrier_state_t barrier_state_q;
  logic           settle_q;
  logic [3:0]     behind_q;
  logic           ids_equal_q;
  logic [11:0]    first_id_q;
  logic           barrier_ready;
  logic [3:0]     behind;
  logic           ids_equal;

  logic           event_open_q;
  logic [11:0]    event_id_q;
  logic           event_mismatch_q;
  logic           active_bank_q;
  logic           swap_q;
  logic           readout_start_q;
  logic [3:0]     header_accept_q;
  logic [3:0]     header_drop_q;
  logic           deposit_event_q;
  logic [3:0]     deposit_event_drop_q;

  logic           density_held_q;
  logic           density_ready_q;
  logic [11:0]    density_id_q;
  logic           density_mismatch_q;
  logic           density_take;
  logic           density_free;

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      behind[stream] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (is_behind(header_id[other], header_id[stream])) begin
          behind[stream] = 1'b1;
        end
      end
    end
  end

  assign ids_equal = header_id[1] == header_id[0] && header_id[2] == header_id[0] && header_id[3] == header_id[0];

  // readout may start only once the density table is free
  assign barrier_ready = ingest_enable_q
                       & (&header_present)
                       & ~|pipe_busy
                       & ~|clear_busy
                       & (~event_open_q | (~readout_busy & ~density_held_q));

  assign density_take = barrier_state_q == BARRIER_DECIDE && behind_q == 4'd0 && event_open_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      barrier_state_q <= BARRIER_WAIT;
      settle_q <= 1'b0;
      event_open_q <= 1'b0;
      active_bank_q <= 1'b0;
      swap_q <= 1'b0;
      readout_start_q <= 1'b0;
      header_accept_q <= 4'd0;
      header_drop_q <= 4'd0;
      deposit_event_q <= 1'b0;
      deposit_event_drop_q <= 4'd0;
    end else begin
      swap_q <= 1'b0;
      readout_start_q <= swap_q;
      header_accept_q <= 4'd0;
      header_drop_q <= 4'd0;
      deposit_event_q <= 1'b0;
      deposit_event_drop_q <= 4'd0;

      case (barrier_state_q)
        BARRIER_WAIT: begin
          if (barrier_ready) begin
            barrier_state_q <= BARRIER_DECIDE;
          end
        end

        BARRIER_DECIDE: begin
          if (behind_q != 4'd0) begin
            header_drop_q <= behind_q;
            deposit_event_drop_q <= behind_q;
          end else begin
            header_accept_q <= 4'hf;
            deposit_event_q <= 1'b1;
            event_open_q <= 1'b1;
            if (event_open_q) begin
              active_bank_q <= ~active_bank_q;
              swap_q <= 1'b1;
            end
          end
          settle_q <= 1'b0;
          barrier_state_q <= BARRIER_SETTLE;
        end

        // header_present is sampled again only after the pop has reached it
        default: begin
          settle_q <= 1'b1;
          if (settle_q) begin
            barrier_state_q <= BARRIER_WAIT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (barrier_state_q == BARRIER_WAIT) begin
      behind_q <= behind;
      ids_equal_q <= ids_equal;
      first_id_q <= header_id[0];
    end
    if (barrier_state_q == BARRIER_DECIDE && behind_q == 4'd0) begin
      event_id_q <= first_id_q;
      event_mismatch_q <= ~ids_equal_q;
    end
    if (density_take) begin
      density_id_q <= event_id_q;
      density_mismatch_q <= event_mismatch_q;
    end
  end

  assign header_accept = header_accept_q;
  assign header_drop = header_drop_q;
  assign active_bank = active_bank_q;
  assign readout_start = readout_start_q;

  // pairing of density and cluster events
  typedef enum logic [1:0] {
    PAIR_WAIT,
    PAIR_DECIDE,
    PAIR_RUN,
    PAIR_FREE
  } pair_state_t;

  pair_state_t pair_state_q;
  logic        cluster_behind_q;
  logic        density_behind_q;
  logic        ids_differ_q;
  logic        cluster_free_q;
  logic        correction_start_q;
  logic        correction_mismatch_q;
  logic        corrected_event_q;
  logic        mismatch_q;
  logic        cluster_event_drop_q;
  logic        density_release_q;

  assign density_free = (pair_state_q == PAIR_DECIDE && !cluster_behind_q && density_behind_q)
                      || (pair_state_q == PAIR_RUN && correction_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      density_held_q <= 1'b0;
      density_ready_q <= 1'b0;
    end else if (density_take) begin
      density_held_q <= 1'b1;
      density_ready_q <= 1'b0;
    end else if (density_free) begin
      density_held_q <= 1'b0;
      density_ready_q <= 1'b0;
    end else if (density_done && density_held_q) begin
      density_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_state_q <= PAIR_WAIT;
      cluster_free_q <= 1'b0;
      correction_start_q <= 1'b0;
      corrected_event_q <= 1'b0;
      mismatch_q <= 1'b0;
      cluster_event_drop_q <= 1'b0;
      density_release_q <= 1'b0;
    end else begin
      cluster_free_q <= 1'b0;
      correction_start_q <= 1'b0;
      corrected_event_q <= 1'b0;
      mismatch_q <= 1'b0;
      cluster_event_drop_q <= 1'b0;
      density_release_q <= 1'b0;

      case (pair_state_q)
        PAIR_WAIT: begin
          if (density_ready_q && cluster_valid) begin
            pair_state_q <= PAIR_DECIDE;
          end
        end

        PAIR_DECIDE: begin
          if (cluster_behind_q) begin
            cluster_free_q <= 1'b1;
            cluster_event_drop_q <= 1'b1;
            pair_state_q <= PAIR_FREE;
          end else if (density_behind_q) begin
            density_release_q <= 1'b1;
            pair_state_q <= PAIR_WAIT;
          end else begin
            correction_start_q <= 1'b1;
            corrected_event_q <= 1'b1;
            mismatch_q <= density_mismatch_q | ids_differ_q;
            pair_state_q <= PAIR_RUN;
          end
        end

        PAIR_RUN: begin
          if (correction_done) begin
            cluster_free_q <= 1'b1;
            pair_state_q <= PAIR_FREE;
          end
        end

        // cluster_valid falls at the end of this cycle
        default: begin
          pair_state_q <= PAIR_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pair_state_q == PAIR_WAIT) begin
      cluster_behind_q <= is_behind(density_id_q, cluster_id);
      density_behind_q <= is_behind(cluster_id, density_id_q);
      ids_differ_q <= cluster_id != density_id_q;
    end
    if (pair_state_q == PAIR_DECIDE) begin
      correction_mismatch_q <= density_mismatch_q | ids_differ_q;
    end
  end

  assign cluster_free = cluster_free_q;
  assign correction_start = correction_start_q;
  assign correction_mismatch = correction_mismatch_q;

  // counter pulses and status
  assign count_deposit_event = deposit_event_q;
  assign count_deposit_event_drop = deposit_event_drop_q;
  assign count_corrected_event = corrected_event_q;
  assign count_mismatch = mismatch_q;
  assign count_cluster_event_drop = cluster_event_drop_q;
  assign count_density_release = density_release_q;

  assign status = {pair_state_q == PAIR_RUN, density_held_q, event_open_q, |clear_busy};

endmodule
