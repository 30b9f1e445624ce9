module rmt_counter_bank (
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire [7:0]  evt_subif_hit,
  input  wire [7:0]  evt_subif_miss,
  input  wire [7:0]  evt_mac_hit,
  input  wire [7:0]  evt_mac_miss,
  input  wire [2:0]  select_slice,
  input  wire [1:0]  select_counter,
  output reg  [47:0] count
);

  // counter 8c + k belongs to slice k, in register order
  wire [31:0]   events_in = {evt_mac_miss, evt_mac_hit, evt_subif_miss, evt_subif_hit};
  wire [1535:0] counts;

  // The event wires of the far slices cross up to four slices, so each event is registered once
  // before its 48-bit increment, and every count lags its event by one cycle.
  reg  [31:0]   events;

  always @(posedge core_clk) begin
    if (core_reset) begin
      events <= 32'd0;
    end else begin
      events <= events_in;
    end
  end

  genvar i;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_counter
      reg [47:0] value;

      always @(posedge core_clk) begin
        if (core_reset) begin
          value <= 48'd0;
        end else begin
          value <= value + {47'd0, events[i]};
        end
      end

      assign counts[48 * i +: 48] = value;
    end
  endgenerate

  // snapshot select
  wire [4:0] select = {select_counter, select_slice};
  integer    j;

  always @* begin
    count = 48'd0;
    for (j = 0; j < 32; j = j + 1) begin
      if (select == j[4:0]) begin
        count = count | counts[48 * j +: 48];
      end
    end
  end

endmodule
