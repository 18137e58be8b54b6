// Sizing common to both levels

localparam QUEUE_DEPTH = 10;
localparam CPL_CREDITS = 2;
localparam GNT_CREDITS = 32 + QUEUE_DEPTH + CPL_CREDITS;
localparam MERGE_DEPTH = 4;
localparam RESET_STAGES = 4;
localparam BANK_RESET_STAGES = 2;
localparam BANK_SCAN_CHAINS = 2;
localparam TOP_SCAN_CHAINS = 16;
