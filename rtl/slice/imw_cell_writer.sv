// ----------------------------------------------------------------
// imw_cell_writer.sv : cell admission, bank writes and enqueue
// ----------------------------------------------------------------
module imw_cell_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slice_id,
  input  logic        port_flush,

  input  logic [64:0] fifo_data,
  input  logic        fifo_empty,
  output logic        fifo_pop,

  input  logic        free_valid,
  input  logic [6:0]  free_pointer,
  output logic        free_take,

  input  logic [15:0] queue_room,
  output logic [15:0] push_mask,
  output logic [6:0]  push_pointer,

  input  logic [1:0]  bank_read,
  output logic [1:0]  bank_write,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,

  output logic        mask_write,
  output logic [6:0]  mask_pointer,
  output logic [15:0] mask_data,
  input  logic        mask_accept,

  input  logic        config_taken,
  input  logic        config_read_done,
  output logic        config_offer,

  input  logic        frame_tick,
  output logic        event_zero_mask,
  output logic        event_timeout,
  output logic        event_rejected
);

  typedef enum logic [2:0] {
    SEEK    = 3'd0,
    DISCARD = 3'd1,
    WRITE   = 3'd2,
    MASK    = 3'd3,
    PUSH    = 3'd4
  } state_t;

  localparam logic [3:0] TYPE_DATA   = 4'd0;
  localparam logic [3:0] TYPE_CONFIG = 4'd1;

  state_t      state_q;
  state_t      state_next;
  logic [2:0]  beat_q;
  logic [2:0]  beat_next;
  logic        config_q;
  logic [15:0] mask_q;
  logic [2:0]  wait_ticks_q;
  logic        config_full_q;
  logic        config_offer_q;

  // ----------------------------------------------------------------
  // Head register
  // ----------------------------------------------------------------
  logic        head_valid_q;
  logic        head_first_q;
  logic [63:0] head_data_q;
  logic        head_clk;
  logic        head_load;
  logic        consume;

  assign head_load = !fifo_empty && !port_flush && (!head_valid_q || consume);
  assign fifo_pop  = head_load;

  imw_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_first_q <= fifo_data[64];
    head_data_q  <= fifo_data[63:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (port_flush) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= 1'b1;
    end else if (consume) begin
      head_valid_q <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Header decision
  // ----------------------------------------------------------------
  logic        head_usable;
  logic        header;
  logic [3:0]  header_type;
  logic [15:0] header_mask;
  logic        config_port;
  logic        room_all;
  logic        reject;
  logic        zero_drop;
  logic        data_wait;
  logic        admit_data;
  logic        admit_config;
  logic        timeout;

  assign head_usable = head_valid_q && !port_flush;
  assign header      = head_usable && head_first_q && (state_q == SEEK);
  assign header_type = head_data_q[31:28];
  assign header_mask = head_data_q[15:0];
  assign config_port = (slice_id == 2'd0);
  assign room_all    = ((queue_room | ~header_mask) == 16'hFFFF);

  assign reject       = header && (header_type != TYPE_DATA) && !((header_type == TYPE_CONFIG) && config_port);
  assign zero_drop    = header && (header_type == TYPE_DATA) && (header_mask == 16'd0);
  assign data_wait    = header && (header_type == TYPE_DATA) && (header_mask != 16'd0);
  assign admit_data   = data_wait && free_valid && room_all;
  assign admit_config = header && (header_type == TYPE_CONFIG) && config_port && !config_full_q;
  assign timeout      = data_wait && !admit_data && config_port && frame_tick && (wait_ticks_q == 3'd7);

  // ----------------------------------------------------------------
  // Beat writes
  // ----------------------------------------------------------------
  logic abandon;
  logic write_now;
  logic last_beat;

  assign abandon   = head_usable && head_first_q && (beat_q != 3'd0);
  assign write_now = (state_q == WRITE) && head_usable && !abandon && !bank_read[beat_q[0]];
  assign last_beat = (beat_q == 3'd7);

  assign bank_write[0]  = write_now && !beat_q[0];
  assign bank_write[1]  = write_now && beat_q[0];
  assign write_address  = {free_pointer | {7{config_q}}, beat_q[2:1]};
  assign write_data     = head_data_q;

  // ----------------------------------------------------------------
  // Next state
  // ----------------------------------------------------------------
  always_comb begin
    state_next = state_q;
    beat_next  = beat_q;
    consume    = 1'b0;

    case (state_q)
      SEEK: begin
        if (head_usable && !head_first_q) begin
          consume = 1'b1;
        end else if (reject || zero_drop || timeout) begin
          consume    = 1'b1;
          state_next = DISCARD;
          beat_next  = 3'd1;
        end else if (admit_data || admit_config) begin
          state_next = WRITE;
          beat_next  = 3'd0;
        end
      end

      DISCARD: begin
        if (head_usable && head_first_q) begin
          state_next = SEEK;
        end else if (head_usable) begin
          consume = 1'b1;
          if (last_beat) begin
            state_next = SEEK;
          end
          beat_next = beat_q + 1'b1;
        end
      end

      WRITE: begin
        if (abandon) begin
          state_next = SEEK;
        end else if (write_now) begin
          consume = 1'b1;
          if (last_beat && config_q) begin
            state_next = SEEK;
          end else if (last_beat) begin
            state_next = MASK;
          end
          beat_next = beat_q + 1'b1;
        end
      end

      MASK: begin
        if (mask_accept) begin
          state_next = PUSH;
        end
      end

      PUSH: begin
        state_next = SEEK;
      end

      default: begin
        state_next = SEEK;
      end
    endcase

    // A port reset abandons a cell that is not yet complete
    if (port_flush && (state_q != MASK) && (state_q != PUSH)) begin
      state_next = SEEK;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q  <= SEEK;
      beat_q   <= '0;
      config_q <= 1'b0;
      mask_q   <= '0;
    end else begin
      state_q <= state_next;
      beat_q  <= beat_next;
      if (admit_data || admit_config) begin
        config_q <= admit_config;
        mask_q   <= header_mask;
      end
    end
  end

  // ----------------------------------------------------------------
  // Discarded cell kind
  // ----------------------------------------------------------------
  // A drop is counted when the discarded cell ends at its last beat. A cut
  // by a new first beat or by the port flush ends it uncounted, because the
  // framing error or the port reset stands for it.
  logic [2:0] discard_kind_q;
  logic       discard_end;

  assign discard_end = (state_q == DISCARD) && head_usable && !head_first_q && last_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_kind_q <= 3'b000;
    end else if ((state_q == SEEK) && (reject || zero_drop || timeout)) begin
      discard_kind_q <= {reject, timeout, zero_drop};
    end
  end

  // ----------------------------------------------------------------
  // Frame tick wait
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_ticks_q <= '0;
    end else if (!data_wait || admit_data) begin
      wait_ticks_q <= '0;
    end else if (frame_tick) begin
      wait_ticks_q <= wait_ticks_q + 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Configuration buffer
  // ----------------------------------------------------------------
  logic config_complete;

  assign config_complete = write_now && last_beat && config_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_full_q  <= 1'b0;
      config_offer_q <= 1'b0;
    end else begin
      if (config_complete) begin
        config_full_q <= 1'b1;
      end else if (config_read_done) begin
        config_full_q <= 1'b0;
      end
      if (config_complete) begin
        config_offer_q <= 1'b1;
      end else if (config_taken) begin
        config_offer_q <= 1'b0;
      end
    end
  end

  assign config_offer = config_offer_q;

  // ----------------------------------------------------------------
  // Residue mask, enqueue and events
  // ----------------------------------------------------------------
  assign mask_write   = (state_q == MASK);
  assign mask_pointer = free_pointer;
  assign mask_data    = mask_q;

  assign push_mask    = (state_q == PUSH) ? mask_q : 16'd0;
  assign push_pointer = free_pointer;
  assign free_take    = (state_q == PUSH);

  assign event_zero_mask = discard_end && discard_kind_q[0];
  assign event_timeout   = discard_end && discard_kind_q[1];
  assign event_rejected  = discard_end && discard_kind_q[2];

endmodule
