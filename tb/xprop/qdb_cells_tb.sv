`timescale 1ns/1ps

module qdb_cells_tb;

  logic clk;
  logic d;
  logic se;
  logic si;
  logic ena;
  logic a;
  logic b;
  wire  dff_qn;
  wire  sdf_qn;
  wire  gclk;
  wire  and_y;
  wire  or_y;
  int   failures;

  DFFHQNx1_ASAP7_75t_L u_dff (.QN(dff_qn), .D(d), .CLK(clk));
  SDFHx1_ASAP7_75t_SL u_sdf (.QN(sdf_qn), .D(d), .SE(se), .SI(si), .CLK(clk));
  ICGx1_ASAP7_75t_L u_icg (.GCLK(gclk), .ENA(ena), .SE(se), .CLK(clk));
  AND2x2_ASAP7_75t_L u_and (.Y(and_y), .A(a), .B(b));
  OR2x2_ASAP7_75t_L u_or (.Y(or_y), .A(a), .B(b));

  task automatic check(input string what, input logic value, input logic expected);
    if (value !== expected) begin
      $display("ERROR %s: %b, expected %b", what, value, expected);
      failures++;
    end else begin
      $display("%s: %b", what, value);
    end
  endtask

  task automatic tick();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  initial begin
    failures = 0;
    clk = 1'b0;
    d = 1'b0;
    se = 1'b0;
    si = 1'b0;
    ena = 1'b0;
    a = 1'bx;
    b = 1'b0;

    // flip-flops start unknown, take D, give X for X on D, and shift SI with SE
    #1 check("DFFHQN QN at start", dff_qn, 1'bx);
    tick();
    check("DFFHQN QN after D 0", dff_qn, 1'b1);
    check("SDFH QN after D 0, SE 0", sdf_qn, 1'b1);
    d = 1'bx;
    tick();
    check("DFFHQN QN after D X", dff_qn, 1'bx);
    check("SDFH QN after D X, SE 0", sdf_qn, 1'bx);
    se = 1'b1;
    si = 1'b1;
    tick();
    check("SDFH QN after SI 1, SE 1, D X", sdf_qn, 1'b0);
    se = 1'bx;
    tick();
    check("SDFH QN after SE X, D X", sdf_qn, 1'bx);
    d = 1'b1;
    tick();
    check("SDFH QN after SE X, D 1, SI 1", sdf_qn, 1'b0);

    // the clock gate: closed at ENA 0, open at ENA 1 or SE 1, unknown while the clock is high at ENA X
    se = 1'b0;
    ena = 1'b0;
    #1 clk = 1'b1;
    #0.5 check("ICG GCLK, ENA 0", gclk, 1'b0);
    #0.5 clk = 1'b0;
    ena = 1'b1;
    #1 clk = 1'b1;
    #0.5 check("ICG GCLK, ENA 1", gclk, 1'b1);
    #0.5 clk = 1'b0;
    ena = 1'b0;
    se = 1'b1;
    #1 clk = 1'b1;
    #0.5 check("ICG GCLK, SE 1", gclk, 1'b1);
    #0.5 clk = 1'b0;
    se = 1'b0;
    ena = 1'bx;
    #1 clk = 1'b1;
    #0.5 check("ICG GCLK, ENA X", gclk, 1'bx);
    #0.5 clk = 1'b0;
    #0.5 check("ICG GCLK low, ENA X", gclk, 1'b0);

    // clamps: an unknown input is blocked by the clamp's level
    a = 1'bx;
    b = 1'b0;
    #1 check("AND2 clamp, A X, B 0", and_y, 1'b0);
    b = 1'b1;
    #1 check("OR2 clamp, A X, B 1", or_y, 1'b1);
    check("AND2 open, A X, B 1", and_y, 1'bx);

    if (failures == 0) begin
      $display("CELLS PASS");
    end else begin
      $display("CELLS FAIL");
    end
    $finish;
  end

endmodule
