module keepout_case (a,
    y);
 input a;
 output y;

endmodule
