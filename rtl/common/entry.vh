// Handoff entry layout, solver to canceller
localparam ENTRY_W   = 338;
localparam CPLX_W    = 36;
localparam E_PI0     = 0;
localparam E_PI1     = 36;
localparam E_PI2     = 72;
localparam E_PI3     = 108;
localparam E_RH2     = 144;
localparam E_RH3     = 180;
localparam E_RH4     = 216;
localparam E_RH5     = 252;
localparam E_G       = 288;
localparam E_EXP     = 324;   // E[5:0]
localparam E_TAG     = 330;   // index[7:0]
