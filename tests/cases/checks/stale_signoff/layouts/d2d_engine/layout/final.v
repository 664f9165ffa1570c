// a stand-in for the final netlist, of which only the presence and the time are read
module d2d_engine ();
endmodule
