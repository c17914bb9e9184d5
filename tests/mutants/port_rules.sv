// Clock and reset rules of the block's ports, which every proof assumes
module port_rules (
    input logic core_clk,
    input logic core_rst_n
);

  // core_clk toggles at every step of the solver
  logic last_clock;
  logic last_reset_n;

  always @($global_clock) begin
    last_clock <= core_clk;
    last_reset_n <= core_rst_n;
  end

  // reset held low for at least 4 rising edges, also at the start
  logic [2:0] low_edges;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      low_edges <= 3'd0;
    end else if (low_edges != 3'd7) begin
      low_edges <= low_edges + 3'd1;
    end
  end

  always @* begin
    assume (core_clk != last_clock);
    if (core_rst_n && !last_reset_n) begin
      assume (low_edges >= 3'd4);
    end
  end

endmodule
