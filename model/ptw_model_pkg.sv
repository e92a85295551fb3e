// Reference model of the page walker: host memory image, walk and memory test.
package ptw_model_pkg;

  // LINE KINDS
  localparam int KIND_NONE = 0;
  localparam int KIND_CTX = 1;
  localparam int KIND_L4 = 2;
  localparam int KIND_L3 = 3;
  localparam int KIND_L2 = 4;     // level-2 table of a 4 KB region
  localparam int KIND_LEAF = 5;   // level-1 table, or level-2 table of a 2 MB region
  localparam int KINDS = 6;

  // HOST LINE ERRORS
  localparam int ERR_NONE = 0;
  localparam int ERR_SLVERR_FIRST = 1;
  localparam int ERR_DECERR_SECOND = 2;
  localparam int ERR_EXOKAY_FIRST = 3;
  localparam int ERR_SHORT = 4;   // one beat, RLAST on it
  localparam int ERR_LONG = 5;    // three beats, RLAST on the third
  localparam int ERRS = 6;

  // FAULT CODES
  localparam bit [2:0] FAULT_OK = 3'd0;
  localparam bit [2:0] FAULT_REGION_INVALID = 3'd1;
  localparam bit [2:0] FAULT_NOT_PRESENT = 3'd2;
  localparam bit [2:0] FAULT_HOST_ERROR = 3'd3;
  localparam bit [2:0] FAULT_RANGE = 3'd4;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_CTX: return "context";
      KIND_L4: return "level 4";
      KIND_L3: return "level 3";
      KIND_L2: return "level 2";
      KIND_LEAF: return "leaf";
      default: return "unknown";
    endcase
  endfunction

  function automatic bit [63:0] line_of(bit [63:0] address);
    return {address[63:6], 6'b0};
  endfunction

  // HOST MEMORY IMAGE
  class ptw_image;
    bit [63:0] words[bit [63:0]];         // by address[63:3]
    int page_kind[bit [63:0]];            // by address[63:12]
    int line_error[bit [63:0]];           // by address[63:6]

    function bit [63:0] read64(bit [63:0] address);
      bit [63:0] key = address >> 3;
      if (words.exists(key))
        return words[key];
      return 64'h0;
    endfunction

    function void write64(bit [63:0] address, bit [63:0] data);
      words[address >> 3] = data;
    endfunction

    function bit [255:0] beat(bit [63:0] line, int index);
      bit [255:0] data;
      for (int i = 0; i < 4; i++)
        data[64*i +: 64] = read64(line + 64'(32 * index + 8 * i));
      return data;
    endfunction

    function int kind_of(bit [63:0] address);
      bit [63:0] key = address >> 12;
      if (page_kind.exists(key))
        return page_kind[key];
      return KIND_NONE;
    endfunction

    function void set_kind(bit [63:0] page, int kind);
      page_kind[page >> 12] = kind;
    endfunction

    function int error_of(bit [63:0] address);
      bit [63:0] key = address >> 6;
      if (line_error.exists(key))
        return line_error[key];
      return ERR_NONE;
    endfunction

    function void set_error(bit [63:0] address, int error);
      if (error == ERR_NONE)
        line_error.delete(address >> 6);
      else
        line_error[address >> 6] = error;
    endfunction
  endclass

  // RESULT OF ONE WALK
  class ptw_walk;
    bit [8:0] region;
    bit [35:0] vpn;
    bit [95:0] rsp;
    bit [63:0] lines[$];      // host lines of a cold walk, in order
    int kinds[$];
    bit reaches_leaf;
    bit [63:0] leaf_line;
  endclass

  class ptw_model;

    static function bit [95:0] response(bit [39:0] ppn, bit page_2m, bit [1:0] rights, bit [2:0] fault, bit [11:0] tag);
      bit [95:0] word = '0;
      if (fault == FAULT_OK) begin
        word[39:0] = ppn;
        word[40] = page_2m;
        word[42:41] = rights;
      end
      word[45:43] = fault;
      word[57:46] = tag;
      return word;
    endfunction

    // Walk of one miss from host memory alone, as a walk with nothing cached.
    static function ptw_walk walk(ptw_image image, bit [51:0] ctx_base, bit [8:0] region, bit [35:0] vpn, bit [11:0] tag);
      ptw_walk result = new;
      bit [47:0] va = {vpn, 12'h000};
      bit [63:0] context_address = 64'(ctx_base) + 64'(16 * int'(region));
      bit [63:0] context_word;
      bit [63:0] table_address;
      bit [63:0] entry_address;
      bit [63:0] entry;
      bit page_2m;
      bit levels3;
      bit [1:0] region_rights;
      int level;

      result.region = region;
      result.vpn = vpn;
      result.reaches_leaf = 0;
      result.leaf_line = '0;

      // context
      result.lines.push_back(line_of(context_address));
      result.kinds.push_back(image.kind_of(context_address));
      if (image.error_of(context_address) != ERR_NONE) begin
        result.rsp = response('0, 0, '0, FAULT_HOST_ERROR, tag);
        return result;
      end
      context_word = image.read64(context_address);
      if (!context_word[0]) begin
        result.rsp = response('0, 0, '0, FAULT_REGION_INVALID, tag);
        return result;
      end
      page_2m = context_word[1];
      region_rights = context_word[3:2];
      levels3 = context_word[4];
      if (levels3 && va[47:39] != 0) begin
        result.rsp = response('0, 0, '0, FAULT_RANGE, tag);
        return result;
      end
      table_address = {12'h000, context_word[51:12], 12'h000};

      // table levels
      level = levels3 ? 3 : 4;
      forever begin
        case (level)
          4: entry_address = table_address + 64'(8 * int'(va[47:39]));
          3: entry_address = table_address + 64'(8 * int'(va[38:30]));
          2: entry_address = table_address + 64'(8 * int'(va[29:21]));
          default: entry_address = table_address + 64'(8 * int'(va[20:12]));
        endcase
        result.lines.push_back(line_of(entry_address));
        result.kinds.push_back(image.kind_of(entry_address));
        if ((level == 2 && page_2m) || level == 1) begin
          result.reaches_leaf = 1;
          result.leaf_line = line_of(entry_address);
        end
        if (image.error_of(entry_address) != ERR_NONE) begin
          result.rsp = response('0, 0, '0, FAULT_HOST_ERROR, tag);
          return result;
        end
        entry = image.read64(entry_address);
        if (!entry[0]) begin
          result.rsp = response('0, 0, '0, FAULT_NOT_PRESENT, tag);
          return result;
        end
        if (result.reaches_leaf) begin
          if (page_2m)
            result.rsp = response({entry[51:21], vpn[8:0]}, 1, region_rights & entry[2:1], FAULT_OK, tag);
          else
            result.rsp = response(entry[51:12], 0, region_rights & entry[2:1], FAULT_OK, tag);
          return result;
        end
        table_address = {12'h000, entry[51:12], 12'h000};
        level--;
      end
    endfunction

    // MEMORY TEST
    static function bit [31:0] misr_step(bit [31:0] signature, bit [31:0] word);
      return {signature[30:0], 1'b0} ^ (signature[31] ? 32'h0040_0007 : 32'h0) ^ word;
    endfunction

    static function bit [31:0] background_slice(bit checkerboard, bit invert, int address);
      bit [31:0] slice = '0;
      if (checkerboard)
        for (int b = 0; b < 32; b++)
          slice[b] = b[0] ^ address[0];
      return invert ? ~slice : slice;
    endfunction

    // A word of n 32-bit slices enters as n symbols, highest slice first.
    static function bit [31:0] absorb(bit [31:0] signature, bit checkerboard, bit invert, int address, int bits);
      for (int s = (bits + 31) / 32 - 1; s >= 0; s--)
        signature = misr_step(signature, background_slice(checkerboard, invert, address));
      return signature;
    endfunction

    // Signature of a fault-free macro after March C- with both backgrounds.
    static function bit [31:0] bist_signature(int words, int bits);
      bit [31:0] signature = '0;
      for (int background = 0; background < 2; background++) begin
        bit checkerboard = (background == 1);
        // ascending read D0, write D1
        for (int a = 0; a < words; a++)
          signature = absorb(signature, checkerboard, 0, a, bits);
        // ascending read D1, write D0
        for (int a = 0; a < words; a++)
          signature = absorb(signature, checkerboard, 1, a, bits);
        // descending read D0, write D1
        for (int a = words - 1; a >= 0; a--)
          signature = absorb(signature, checkerboard, 0, a, bits);
        // descending read D1, write D0
        for (int a = words - 1; a >= 0; a--)
          signature = absorb(signature, checkerboard, 1, a, bits);
        // ascending read D0
        for (int a = 0; a < words; a++)
          signature = absorb(signature, checkerboard, 0, a, bits);
      end
      return signature;
    endfunction

    static function void macro_shape(int index, output int words, output int bits);
      if (index == 0) begin
        words = 64;
        bits = 64;
      end else if (index == 1) begin
        words = 128;
        bits = 64;
      end else if (index <= 3) begin
        words = 256;
        bits = 128;
      end else if (index <= 7 || (index >= 12 && index <= 15)) begin
        words = 256;
        bits = 32;
      end else if (index <= 19) begin
        words = 256;
        bits = 64;
      end else begin
        words = 64;
        bits = 256;
      end
    endfunction

    static function bit [31:0] bist_expected(int index);
      int words;
      int bits;
      macro_shape(index, words, bits);
      return bist_signature(words, bits);
    endfunction

    // Cycles of the march: 5 elements of reads or writes plus the first write, per background.
    static function int march_cycles();
      return 2 * (256 + 4 * 512 + 256);
    endfunction
  endclass

endpackage
