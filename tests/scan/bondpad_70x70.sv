// Bond pad for netlist runs, which the kit's models lack: metal only, no function
module bondpad_70x70 (
  inout wire pad
);
endmodule
