// ============================================================================
// pad_cells.v : bond pads, which the kit models only in layout
// ============================================================================

module bondpad_70x70 (pad);
  input pad;
endmodule
