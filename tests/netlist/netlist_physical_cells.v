// Empty models of cells that the layout places but the kit gives no
// Verilog for. A bond pad only sits on its pad net.
module bondpad_70x70 (
  inout wire pad
);
endmodule
