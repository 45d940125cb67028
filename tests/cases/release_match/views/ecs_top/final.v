module x;
endmodule
