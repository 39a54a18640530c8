module slvt_case (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire inverted_a;
 wire inverted_b;
 wire sum;

 INVx1_ASAP7_75t_SL invert_a (.A(a),
    .Y(inverted_a));
 INVx1_ASAP7_75t_SL invert_b (.A(b),
    .Y(inverted_b));
 NAND2xp5_ASAP7_75t_R combine (.A(inverted_a),
    .B(inverted_b),
    .Y(sum));
 BUFx2_ASAP7_75t_L drive (.A(sum),
    .Y(y));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
