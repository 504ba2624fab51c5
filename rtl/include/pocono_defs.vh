// Pocono global sizes and formats

`ifndef POCONO_DEFS_VH
`define POCONO_DEFS_VH

// geometry
`define PC_CHANNELS        8
`define PC_GROUPS          2
`define PC_DIES            16
`define PC_BLOCKS          1024
`define PC_PAGES           64
`define PC_ACCUMULATORS    6

// host addressing
`define PC_CHUNK_W         26
`define PC_LLA_W           19
`define PC_CHUNK_IN_LINE_W 7
`define PC_BEAT_W          128
`define PC_LINE_BEATS      512
`define PC_SECTOR_BEATS    64

// map entry fields
`define PC_MAP_VALID       31
`define PC_MAP_DEGRADED    30
`define PC_MAP_GROUP       29
`define PC_MAP_BLOCK       28:19
`define PC_MAP_PAGE        18:13
`define PC_MAP_CHANNEL     12:10

// ingress beat side bits
`define PC_ING_SOP         143
`define PC_ING_EOP         142
`define PC_ING_TYPE        141:140
`define PC_ING_FRAG        139:128
`define PC_ING_STORE       2'd0
`define PC_ING_STORE_MASK  2'd1
`define PC_ING_LOAD        2'd2

// frame type codes (byte 0 of a frame)
`define PC_FT_STORE        8'hA1
`define PC_FT_STORE_MASK   8'hA2
`define PC_FT_LOAD         8'hA3
`define PC_FT_HOST_CTRL    8'hC1
`define PC_FT_LOAD_RSP     8'hB1
`define PC_FT_DEV_CTRL     8'hD1

// control frame flags
`define PC_CF_NAK          0
`define PC_CF_RESTART      1
`define PC_CF_RX_ALIGNED   2
`define PC_CF_TRAINING     3

// training words, alternating
`define PC_TRAIN_WORD0     32'hFFFF_FFFF
`define PC_TRAIN_WORD1     32'h0000_0000

// channel operations
`define PC_OP_PROGRAM      3'd0
`define PC_OP_READ         3'd1
`define PC_OP_ERASE        3'd2

// channel events
`define PC_EVT_XFER_DONE   1'b0
`define PC_EVT_OP_DONE     1'b1
// status bit of an operation that a flash reset cut
`define PC_EVT_CUT_BIT     6
`define PC_EVT_CUT         8'h40

// map port operations
`define PC_MOP_READ        2'd0
`define PC_MOP_SWAP        2'd1
`define PC_MOP_RWRITE      2'd2
`define PC_MOP_RREAD       2'd3

`endif
