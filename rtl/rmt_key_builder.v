module rmt_key_builder (
  input  wire         r2_clk,
  input  wire [79:0]  r1_header,
  output wire [7:0]   subif_address0,
  output wire [7:0]   subif_address1,
  output wire [7:0]   subif_address2,
  output wire [7:0]   subif_address3,
  output wire [7:0]   mac_address0,
  output wire [7:0]   mac_address1,
  output wire [5:0]   default_address,
  output reg  [31:0]  r2_subif_key,
  output reg  [59:0]  r2_mac_key
);

  function [7:0] rotate_left;
    input [7:0] value;
    input [2:0] amount;
    begin
      rotate_left = (value << amount) | (value >> (4'd8 - amount));
    end
  endfunction

  // header fields
  wire [5:0]  source_port = r1_header[5:0];
  wire [1:0]  tag_state   = r1_header[7:6];
  wire [11:0] outer_vid   = r1_header[19:8];
  wire [11:0] inner_vid   = r1_header[31:20];
  wire [47:0] dmac        = r1_header[79:32];

  // effective vids
  wire outer_present = (tag_state == 2'd1) | (tag_state == 2'd2);
  wire inner_present = (tag_state == 2'd2);

  wire [11:0] effective_outer_vid = outer_present ? outer_vid : 12'd0;
  wire [11:0] effective_inner_vid = inner_present ? inner_vid : 12'd0;

  wire [31:0] subif_key = {effective_inner_vid, effective_outer_vid, tag_state, source_port};
  wire [59:0] mac_key   = {effective_outer_vid, dmac};

  // subinterface hashes
  wire [7:0] key_byte0 = subif_key[7:0];
  wire [7:0] key_byte1 = subif_key[15:8];
  wire [7:0] key_byte2 = subif_key[23:16];
  wire [7:0] key_byte3 = subif_key[31:24];

  assign subif_address0 = key_byte0 ^ key_byte1 ^ key_byte2 ^ key_byte3;
  assign subif_address1 = key_byte0 ^ rotate_left(key_byte1, 3'd1) ^ rotate_left(key_byte2, 3'd2) ^ rotate_left(key_byte3, 3'd3);
  assign subif_address2 = key_byte0 ^ rotate_left(key_byte1, 3'd3) ^ rotate_left(key_byte2, 3'd5) ^ rotate_left(key_byte3, 3'd7);
  assign subif_address3 = key_byte0 ^ rotate_left(key_byte1, 3'd5) ^ rotate_left(key_byte2, 3'd1) ^ rotate_left(key_byte3, 3'd6);

  // router-mac hashes
  wire [7:0] mac_byte1 = mac_key[15:8];
  wire [7:0] mac_byte2 = mac_key[23:16];
  wire [7:0] mac_byte3 = mac_key[31:24];
  wire [7:0] mac_byte4 = mac_key[39:32];
  wire [7:0] mac_byte5 = mac_key[47:40];
  wire [7:0] mac_byte6 = mac_key[55:48];
  wire [7:0] mac_byte7 = {4'd0, mac_key[59:56]};

  assign mac_address0 = mac_key[7:0] ^ mac_byte1 ^ mac_byte2 ^ mac_byte3 ^ mac_byte4 ^ mac_byte5 ^ mac_byte6 ^ mac_byte7;
  assign mac_address1 = mac_key[7:0]
                      ^ rotate_left(mac_byte1, 3'd1)
                      ^ rotate_left(mac_byte2, 3'd2)
                      ^ rotate_left(mac_byte3, 3'd3)
                      ^ rotate_left(mac_byte4, 3'd4)
                      ^ rotate_left(mac_byte5, 3'd5)
                      ^ rotate_left(mac_byte6, 3'd6)
                      ^ rotate_left(mac_byte7, 3'd7);

  assign default_address = source_port;

  // keys for the s2 compares
  always @(posedge r2_clk) begin
    r2_subif_key <= subif_key;
    r2_mac_key <= mac_key;
  end

endmodule
