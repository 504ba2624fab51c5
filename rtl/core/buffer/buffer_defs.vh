// Buffer slot states and command identifiers

`ifndef BUFFER_DEFS_VH
`define BUFFER_DEFS_VH

`define SLOT_FREE        3'd0
`define SLOT_OPEN        3'd1
`define SLOT_CLOSED      3'd2
`define SLOT_FILLING     3'd3
`define SLOT_READY       3'd4
`define SLOT_PROGRAMMING 3'd5
`define SLOT_KEPT        3'd6

// command identifier, top bits
`define ID_DATA          2'b00
`define ID_STRIPE        2'b01
`define ID_FILL          2'b10
`define ID_LOAD          2'b11

`endif
