// ----------------------------------------------------------------
// imw_calendar.sv : active and shadow frame calendars
// ----------------------------------------------------------------
module imw_calendar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        engine_read,
  input  logic [7:0]  engine_address,
  output logic [15:0] engine_word,

  input  logic        shadow_access,
  input  logic        shadow_write,
  input  logic [7:0]  shadow_address,
  input  logic [15:0] shadow_write_data,
  output logic [15:0] shadow_read_data,

  input  logic        swap_request,
  output logic        calendar_valid,
  output logic        active_calendar,
  output logic        swap_pending,

  input  logic        cal0_bist_enable,
  input  logic        cal0_bist_memory_enable,
  input  logic        cal0_bist_write,
  input  logic        cal0_bist_read,
  input  logic [7:0]  cal0_bist_address,
  input  logic [15:0] cal0_bist_write_data,
  output logic [15:0] cal0_read_data,
  input  logic        cal1_bist_enable,
  input  logic        cal1_bist_memory_enable,
  input  logic        cal1_bist_write,
  input  logic        cal1_bist_read,
  input  logic [7:0]  cal1_bist_address,
  input  logic [15:0] cal1_bist_write_data,
  output logic [15:0] cal1_read_data
);

  // ----------------------------------------------------------------
  // Active select and swap
  // ----------------------------------------------------------------
  logic active_q;
  logic pending_q;
  logic valid_q;
  logic swap_now;
  logic read_select;

  // The read of entry 0 already goes to the new calendar, and the shadow
  // port always takes the other macro, so the two never meet.
  assign swap_now    = engine_read && (engine_address == 8'd0) && pending_q;
  assign read_select = active_q ^ swap_now;

  // A request executed in the swap cycle stays pending for the next frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      pending_q <= 1'b0;
      valid_q   <= 1'b0;
    end else begin
      active_q  <= read_select;
      pending_q <= swap_request || (pending_q && !swap_now);
      valid_q   <= valid_q || swap_now;
    end
  end

  assign calendar_valid  = valid_q;
  assign active_calendar = active_q;
  assign swap_pending    = pending_q;

  // ----------------------------------------------------------------
  // Macro ports
  // ----------------------------------------------------------------
  logic        enable0;
  logic        write0;
  logic [7:0]  address0;
  logic        enable1;
  logic        write1;
  logic [7:0]  address1;
  logic [15:0] macro_data0;
  logic [15:0] macro_data1;

  always_comb begin
    if (read_select) begin
      enable0  = shadow_access;
      write0   = shadow_write;
      address0 = shadow_address;
      enable1  = engine_read;
      write1   = 1'b0;
      address1 = engine_address;
    end else begin
      enable0  = engine_read;
      write0   = 1'b0;
      address0 = engine_address;
      enable1  = shadow_access;
      write1   = shadow_write;
      address1 = shadow_address;
    end
  end

  imw_sram_1p_256x16 u_calendar0 (
    .clk                (clk),
    .enable             (enable0),
    .write              (write0),
    .address            (address0),
    .write_data         (shadow_write_data),
    .read_data          (macro_data0),
    .bist_enable        (cal0_bist_enable),
    .bist_memory_enable (cal0_bist_memory_enable),
    .bist_write         (cal0_bist_write),
    .bist_read          (cal0_bist_read),
    .bist_address       (cal0_bist_address),
    .bist_write_data    (cal0_bist_write_data)
  );

  imw_sram_1p_256x16 u_calendar1 (
    .clk                (clk),
    .enable             (enable1),
    .write              (write1),
    .address            (address1),
    .write_data         (shadow_write_data),
    .read_data          (macro_data1),
    .bist_enable        (cal1_bist_enable),
    .bist_memory_enable (cal1_bist_memory_enable),
    .bist_write         (cal1_bist_write),
    .bist_read          (cal1_bist_read),
    .bist_address       (cal1_bist_address),
    .bist_write_data    (cal1_bist_write_data)
  );

  assign cal0_read_data = macro_data0;
  assign cal1_read_data = macro_data1;

  // ----------------------------------------------------------------
  // Read registers beside the macro pins
  // ----------------------------------------------------------------
  logic [15:0] read0_q;
  logic [15:0] read1_q;
  logic        engine_select_q;
  logic        shadow_select_q;
  logic        shadow_select_d2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_q <= '0;
      read1_q <= '0;
    end else begin
      read0_q <= macro_data0;
      read1_q <= macro_data1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_select_q    <= 1'b0;
      shadow_select_q    <= 1'b0;
      shadow_select_d2_q <= 1'b0;
    end else begin
      engine_select_q    <= engine_read ? read_select : engine_select_q;
      shadow_select_q    <= !read_select;
      shadow_select_d2_q <= shadow_select_q;
    end
  end

  assign engine_word      = engine_select_q ? read1_q : read0_q;
  assign shadow_read_data = shadow_select_d2_q ? read1_q : read0_q;

endmodule
