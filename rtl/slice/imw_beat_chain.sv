// ----------------------------------------------------------------
// imw_beat_chain.sv : chain register with event injection
// ----------------------------------------------------------------
module imw_beat_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slice_id,
  input  logic        own_valid,
  input  logic [63:0] own_data,
  input  logic [7:0]  own_ctrl,
  input  logic [63:0] outer_data,
  input  logic [7:0]  outer_ctrl,
  input  logic        chain_window,
  input  logic [3:0]  event_pulse,
  output logic [63:0] inner_data,
  output logic [7:0]  inner_ctrl
);

  // ----------------------------------------------------------------
  // Pending events per counter
  // ----------------------------------------------------------------
  logic [1:0] pending_q [4];
  logic [3:0] pending_any;
  logic [3:0] sent;
  logic [1:0] send_kind;
  logic       send_event;
  logic       outer_active;

  for (genvar k = 0; k < 4; k++) begin : g_pending
    assign pending_any[k] = (pending_q[k] != 2'd0);
    assign sent[k]        = send_event && (send_kind == 2'(k));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q[k] <= '0;
      end else if (event_pulse[k] && !sent[k] && (pending_q[k] != 2'd3)) begin
        pending_q[k] <= pending_q[k] + 1'b1;
      end else if (sent[k] && !event_pulse[k]) begin
        pending_q[k] <= pending_q[k] - 1'b1;
      end
    end
  end

  // Lowest counter number first
  assign send_kind[1] = !pending_any[0] && !pending_any[1];
  assign send_kind[0] = !pending_any[0] && (pending_any[1] || !pending_any[2]);

  assign outer_active = outer_ctrl[0] || outer_ctrl[1];
  assign send_event   = (pending_any != '0) && !own_valid && !outer_active && !chain_window;

  // ----------------------------------------------------------------
  // Chain register
  // ----------------------------------------------------------------
  // An idle neighbour drives all zeros, and an event carries zero data, so
  // the data path needs only the own-beat select.
  logic        chain_clk;
  logic        chain_enable;
  logic [7:0]  event_ctrl;
  logic [63:0] chain_data_q;
  logic [7:0]  chain_ctrl_q;

  assign event_ctrl   = send_event ? {2'b00, send_kind, slice_id, 1'b1, 1'b0} : 8'h00;
  assign chain_enable = own_valid || outer_active || send_event || chain_ctrl_q[0] || chain_ctrl_q[1];

  imw_clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (chain_enable),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_data_q <= '0;
      chain_ctrl_q <= '0;
    end else begin
      chain_data_q <= own_valid ? own_data : outer_data;
      chain_ctrl_q <= own_valid ? own_ctrl : (outer_ctrl | event_ctrl);
    end
  end

  assign inner_data = chain_data_q;
  assign inner_ctrl = chain_ctrl_q;

  // ----------------------------------------------------------------
  // Chain collision check
  // ----------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(own_valid && outer_active))
        else $error("own beat and outer beat or event meet in the chain register");
    end
  end

endmodule
