// Shared widths, message codes and directory encodings of the slice.
package ilex_pkg;

  // ADDRESSES AND SIZES
  localparam int LINE_ADDR_W  = 40;
  localparam int HOST_TAG_W   = 10;
  localparam int GROUP_W      = 5;
  localparam int GROUPS       = 24;
  localparam int DATA_W       = 512;
  localparam int HALF_DATA_W  = 256;
  localparam int BANKS        = 4;
  localparam int BANK_W       = 2;
  localparam int SETS         = 256;
  localparam int SET_W        = 8;
  localparam int WAYS         = 8;
  localparam int WAY_W        = 3;
  localparam int DIR_TAG_W    = 30;
  localparam int STATE_W      = 3;
  localparam int ECC_W        = 7;
  localparam int ENTRY_W      = 64;
  localparam int ENTRY_DATA_W = DIR_TAG_W + STATE_W + GROUPS;   // 57 bits under SEC-DED

  // TRACKER AND TAGS
  localparam int TRACKER_DEPTH_MAX = 128;
  localparam int INDEX_W      = 7;                      // tracker index, any depth up to 128
  localparam int MEM_TAG_W    = BANK_W + INDEX_W;       // M2S Req tag {bank, index}
  localparam int BISNP_TAG_W  = 12;
  localparam int JOBS         = 64;
  localparam int JOB_W        = 6;                      // job id {bank, slot}
  localparam int JOBS_PER_BANK = JOBS / BANKS;
  localparam int SLOT_W       = JOB_W - BANK_W;

  // HOST READ REQUEST (hreq_opcode)
  localparam logic HREQ_RDSHARED = 1'b0;
  localparam logic HREQ_RDOWN    = 1'b1;

  // HOST READ RESPONSE (hrsp_status)
  localparam logic [1:0] HRSP_SHARED    = 2'd0;         // completed with Cmp-S
  localparam logic [1:0] HRSP_EXCLUSIVE = 2'd1;         // completed with Cmp-E
  localparam logic [1:0] HRSP_REJECTED  = 2'd2;         // outside the window, window off or bad group; data is zero

  // HOST SNOOP (snp_req_opcode)
  localparam logic [1:0] SNP_CUR  = 2'd0;
  localparam logic [1:0] SNP_DATA = 2'd1;
  localparam logic [1:0] SNP_INV  = 2'd2;

  // M2S REQ (m2s_req_opcode, m2s_req_meta)
  localparam logic M2S_MEMRD      = 1'b0;
  localparam logic M2S_BICONFLICT = 1'b1;
  localparam logic META_SHARED    = 1'b0;               // MetaValue S, for RdShared
  localparam logic META_ANY       = 1'b1;               // MetaValue A, for RdOwn

  // M2S BIRSP (m2s_birsp_opcode)
  localparam logic [1:0] BIRSP_I = 2'd0;
  localparam logic [1:0] BIRSP_S = 2'd1;
  localparam logic [1:0] BIRSP_E = 2'd2;

  // S2M BISNP (s2m_bisnp_opcode)
  localparam logic [1:0] BISNP_CUR  = 2'd0;
  localparam logic [1:0] BISNP_DATA = 2'd1;
  localparam logic [1:0] BISNP_INV  = 2'd2;

  // S2M NDR (s2m_ndr_opcode)
  localparam logic [1:0] NDR_CMP       = 2'd0;          // completes an RwD
  localparam logic [1:0] NDR_CMP_S     = 2'd1;
  localparam logic [1:0] NDR_CMP_E     = 2'd2;
  localparam logic [1:0] NDR_BICONFACK = 2'd3;

  // DIRECTORY STATE
  localparam logic [2:0] DIR_I        = 3'd0;
  localparam logic [2:0] DIR_S        = 3'd1;
  localparam logic [2:0] DIR_A        = 3'd2;
  localparam logic [2:0] DIR_T        = 3'd3;           // snoop or eviction job in progress
  localparam logic [2:0] DIR_POISONED = 3'd7;           // double error, never allocated

  // SNOOP JOB KIND
  localparam logic JOB_BISNP = 1'b0;
  localparam logic JOB_EVICT = 1'b1;

  // BANK HASH
  function automatic logic [BANK_W-1:0] bank_of(input logic [LINE_ADDR_W-1:0] addr);
    return addr[1:0] ^ addr[11:10] ^ addr[21:20] ^ addr[31:30];
  endfunction

  function automatic logic [SET_W-1:0] set_of(input logic [LINE_ADDR_W-1:0] addr);
    return addr[9:2];
  endfunction

  function automatic logic [DIR_TAG_W-1:0] tag_of(input logic [LINE_ADDR_W-1:0] addr);
    return addr[39:10];
  endfunction

endpackage
