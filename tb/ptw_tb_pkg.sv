// Testbench types: a private random source and the region table builder.
package ptw_tb_pkg;
  import ptw_model_pkg::*;

  // REGISTER OFFSETS
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CMD = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_CTX_BASE_LO = 12'h010;
  localparam bit [11:0] REG_CTX_BASE_HI = 12'h014;
  localparam bit [11:0] REG_AXI_ATTR = 12'h018;
  localparam bit [11:0] REG_BIST_STATUS = 12'h020;
  localparam bit [11:0] REG_BIST_FAIL_MAP = 12'h024;
  localparam bit [11:0] REG_BIST_CYCLES = 12'h028;
  localparam bit [11:0] REG_BIST_SIG = 12'h040;
  localparam bit [11:0] REG_MISSES = 12'h100;
  localparam bit [11:0] REG_RESPONSES = 12'h104;
  localparam bit [11:0] REG_JOINS = 12'h108;
  localparam bit [11:0] REG_HOST_READS = 12'h10C;
  localparam bit [11:0] REG_FAULTS = 12'h110;
  localparam bit [11:0] REG_STRAY_BEATS = 12'h114;

  // STATUS BITS
  localparam int ST_CMD_BUSY = 0;
  localparam int ST_LOADED = 1;
  localparam int ST_INTAKE_OPEN = 2;
  localparam int ST_BIST_RUNNING = 3;
  localparam int ST_BIST_DONE = 4;
  localparam int ST_BIST_FAIL = 5;
  localparam int ST_CMD_OVERRUN = 8;

  // COMMANDS
  localparam int OP_LOAD = 1;
  localparam int OP_FLUSH = 2;
  localparam int OP_INVALIDATE = 3;
  localparam int OP_BIST = 4;

  // Xorshift source for table layouts, so that a reseeded $urandom never moves them.
  class ptw_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int count);
      return int'(next() % 64'(count));
    endfunction
  endclass

  // REGION TABLES IN THE HOST IMAGE
  class ptw_tables;
    ptw_image image;
    ptw_random random;
    bit [63:0] next_page;
    bit [51:0] ctx_base;

    function new(ptw_image image, bit [51:0] ctx_base, bit [63:0] first_page, bit [63:0] seed);
      this.image = image;
      this.random = new(seed);
      this.next_page = first_page;
      this.ctx_base = ctx_base;
      context_table(ctx_base);
    endfunction

    function void context_table(bit [51:0] base);
      for (bit [63:0] page = {base[51:12], 12'h000}; page < 64'(base) + 64'h2000; page += 64'h1000)
        image.set_kind(page, KIND_CTX);
    endfunction

    function bit [63:0] alloc(int kind);
      bit [63:0] page = next_page;
      next_page += 64'h1000;
      image.set_kind(page, kind);
      return page;
    endfunction

    // Reserved bits of table entries carry noise, since the walker ignores them.
    function bit [63:0] entry_word(bit [51:12] address, bit [1:0] rights);
      bit [63:0] word = random.next();
      word[0] = 1'b1;
      word[2:1] = rights;
      word[51:12] = address;
      return word;
    endfunction

    function bit [63:0] context_address(int region);
      return 64'(ctx_base) + 64'(16 * region);
    endfunction

    function bit [63:0] context_word(int region);
      return image.read64(context_address(region));
    endfunction

    function void set_context(int region, bit valid, bit page_2m, bit levels3, bit [1:0] rights, bit [63:0] root);
      bit [63:0] word = random.next();
      word[0] = valid;
      word[1] = page_2m;
      word[3:2] = rights;
      word[4] = levels3;
      word[51:12] = root[51:12];
      image.write64(context_address(region), word);
      image.write64(context_address(region) + 8, random.next());
    endfunction

    // New region with an empty root table.
    function void region(int region, bit valid, bit page_2m, bit levels3, bit [1:0] rights);
      bit [63:0] root = alloc(levels3 ? KIND_L3 : KIND_L4);
      set_context(region, valid, page_2m, levels3, rights, root);
    endfunction

    function bit region_2m(int region);
      return context_word(region)[1];
    endfunction

    function bit region_levels3(int region);
      return context_word(region)[4];
    endfunction

    function int table_kind(int region, int level);
      if (level == 4)
        return KIND_L4;
      if (level == 3)
        return KIND_L3;
      if (level == 2)
        return region_2m(region) ? KIND_LEAF : KIND_L2;
      return KIND_LEAF;
    endfunction

    function int leaf_level(int region);
      return region_2m(region) ? 2 : 1;
    endfunction

    function bit [63:0] index_offset(bit [35:0] vpn, int level);
      bit [47:0] va = {vpn, 12'h000};
      case (level)
        4: return 64'(8 * int'(va[47:39]));
        3: return 64'(8 * int'(va[38:30]));
        2: return 64'(8 * int'(va[29:21]));
        default: return 64'(8 * int'(va[20:12]));
      endcase
    endfunction

    // Address of the entry at a level on the path of vpn; tables missing above it are created.
    function bit [63:0] entry_address(int region, bit [35:0] vpn, int level);
      bit [63:0] ctx = context_word(region);
      bit [63:0] table_address = {12'h000, ctx[51:12], 12'h000};
      int top = ctx[4] ? 3 : 4;
      for (int l = top; l > level; l--) begin
        bit [63:0] address = table_address + index_offset(vpn, l);
        bit [63:0] entry = image.read64(address);
        if (!entry[0]) begin
          bit [63:0] child = alloc(table_kind(region, l - 1));
          entry = entry_word(child[51:12], 2'(random.next()));
          image.write64(address, entry);
        end
        table_address = {12'h000, entry[51:12], 12'h000};
      end
      return table_address + index_offset(vpn, level);
    endfunction

    function bit [63:0] leaf_address(int region, bit [35:0] vpn);
      return entry_address(region, vpn, leaf_level(region));
    endfunction

    // Leaf for vpn; a 2 MB leaf maps the whole 2 MB page.
    function void map(int region, bit [35:0] vpn, bit [39:0] ppn, bit [1:0] rights);
      image.write64(leaf_address(region, vpn), entry_word(ppn, rights));
    endfunction

    function void map_random(int region, bit [35:0] vpn);
      map(region, vpn, 40'(random.next()), 2'(random.next()));
    endfunction

    // Every leaf of the table that holds the leaf of vpn.
    function void map_table(int region, bit [35:0] vpn);
      bit [63:0] first = {leaf_address(region, vpn)[63:12], 12'h000};
      for (int i = 0; i < 512; i++)
        image.write64(first + 64'(8 * i), entry_word(40'(random.next()), 2'(random.next())));
    endfunction

    function void unmap(int region, bit [35:0] vpn, int level);
      bit [63:0] address = entry_address(region, vpn, level);
      bit [63:0] word = random.next();
      word[0] = 1'b0;
      image.write64(address, word);
    endfunction

    function void set_rights(int region, bit [1:0] rights);
      bit [63:0] word = context_word(region);
      word[3:2] = rights;
      image.write64(context_address(region), word);
    endfunction

    // Copy of the table below a pointer entry, with new pages and new leaves underneath.
    function bit [63:0] copy_table(int region, bit [63:0] source, int level);
      bit [63:0] target = alloc(table_kind(region, level));
      for (int i = 0; i < 512; i++) begin
        bit [63:0] entry = image.read64(source + 64'(8 * i));
        if (entry[0]) begin
          if (level == leaf_level(region))
            entry = entry_word(40'(random.next()), entry[2:1]);
          else
            entry = entry_word(copy_table(region, {12'h000, entry[51:12], 12'h000}, level - 1)[51:12], entry[2:1]);
          image.write64(target + 64'(8 * i), entry);
        end
      end
      return target;
    endfunction

    // Points the entry at a level on the path of vpn to a fresh copy of its subtree.
    function void reroute(int region, bit [35:0] vpn, int level);
      bit [63:0] address = entry_address(region, vpn, level);
      bit [63:0] entry = image.read64(address);
      bit [63:0] copy = copy_table(region, {12'h000, entry[51:12], 12'h000}, level - 1);
      image.write64(address, entry_word(copy[51:12], entry[2:1]));
    endfunction
  endclass

endpackage
