module port_case (a,
    b,
    y);
 input a;
 input [1:0] b;
 output y;

endmodule
