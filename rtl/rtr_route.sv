// ============================================================================
// rtr_route.sv : productive directions across the wraparound links
// ============================================================================
module rtr_route
  import rtr_pkg::*;
(
  input  logic [3*COORD_W-1:0] target,
  input  logic [3*COORD_W-1:0] node,
  input  logic [3*RING_W-1:0]  ring,
  output logic [2*3-1:0]       productive,
  output logic [PORT_W-1:0]    escape_port
);

  logic [2:0] moving;
  logic [2:0] plus;

  // Distance round each ring
  for (genvar dim = 0; dim < 3; dim++) begin : g_dim
    logic [COORD_W-1:0] here;
    logic [COORD_W-1:0] there;
    logic [RING_W-1:0]  size;
    logic [RING_W-1:0]  distance;
    logic [RING_W:0]    twice;

    assign here     = node[dim*COORD_W +: COORD_W];
    assign there    = target[dim*COORD_W +: COORD_W];
    assign size     = ring[dim*RING_W +: RING_W];
    assign distance = {1'b0, there} + ((there < here) ? size : '0) - {1'b0, here};
    assign twice    = {distance, 1'b0};

    // Half way round, both directions are productive
    assign moving[dim]         = (distance != '0);
    assign plus[dim]           = moving[dim] && (twice <= {1'b0, size});
    assign productive[2*dim]   = plus[dim];
    assign productive[2*dim+1] = moving[dim] && (twice >= {1'b0, size});
  end

  // Dimension order, plus on a tie
  always_comb begin
    if (moving[0]) begin
      escape_port = plus[0] ? PORT_W'(PORT_XP) : PORT_W'(PORT_XM);
    end else if (moving[1]) begin
      escape_port = plus[1] ? PORT_W'(PORT_YP) : PORT_W'(PORT_YM);
    end else begin
      escape_port = plus[2] ? PORT_W'(PORT_ZP) : PORT_W'(PORT_ZM);
    end
  end

endmodule
