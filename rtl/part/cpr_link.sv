// Input register, neighbor link registers and the own pair delayed to match
module cpr_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_data,
  input  logic [7:0]  offset,
  input  logic [39:0] nbw_in,
  input  logic [39:0] nbe_in,
  output logic [39:0] nbw_out,
  output logic [39:0] nbe_out,
  output logic [31:0] own_pair,
  output logic [31:0] west_pair,
  output logic [31:0] east_pair,
  output logic [7:0]  west_offset,
  output logic [7:0]  east_offset
);

  logic [31:0] input_pair;
  logic [31:0] delayed_pair;

  // Link outputs, one register at each edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbw_out <= 40'd0;
      nbe_out <= 40'd0;
    end else begin
      nbw_out <= {offset, in_data};
      nbe_out <= {offset, in_data};
    end
  end

  // Own pair, edges 1 to 3
  always_ff @(posedge clk) begin
    input_pair <= in_data;
    delayed_pair <= input_pair;
    own_pair <= delayed_pair;
  end

  // Link-pin registers, edge 3
  always_ff @(posedge clk) begin
    west_pair <= nbw_in[31:0];
    east_pair <= nbe_in[31:0];
    west_offset <= nbw_in[39:32];
    east_offset <= nbe_in[39:32];
  end

endmodule
