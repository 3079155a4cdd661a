// ============================================================================
// physical.v  Bond pad model for netlist simulation
// ============================================================================

// The flow's bond pad is a shape on the pad pin and nothing else.
module bondpad_70x70 (
    input  wire pad
);
endmodule
