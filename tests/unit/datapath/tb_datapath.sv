// ============================================================================
// tb_datapath.sv : banks, gather and lanes against the pixel formula
// ============================================================================
`timescale 1ns / 1ps

module tb_datapath;
  import ga_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  int unsigned seed;
  int          groups;
  int          issue_percent;
  int          write_percent;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic                        g0_valid;
  logic [LANES-1:0][21:0]      g0_u;
  logic [7:0]                  g0_fv;
  logic [LANES-1:0][6:0]       g0_weight;
  logic                        g0_top_odd;
  logic                        g0_slot;
  logic [3:0]                  g0_module;
  logic [1:0]                  g0_even_row;
  logic [1:0]                  g0_even_source;
  logic [1:0]                  g0_odd_row;
  logic [1:0]                  g0_odd_source;
  logic                        g0_step_negative;
  logic [7:0]                  g0_tp_address;
  logic                        g0_tile_last;

  logic [7:0]                  read_enable;
  logic [7:0][7:0]             read_address;
  logic [7:0][127:0]           read_data;

  logic                        write_valid;
  logic                        write_slot;
  logic                        write_parity;
  logic [7:0]                  write_address;
  logic [255:0]                write_data;
  logic                        write_ready;

  logic                        g3_valid;
  logic [LANES-1:0][3:0][15:0] g3_taps;
  logic [LANES-1:0][7:0]       g3_fu;
  logic [7:0]                  g3_fv;
  logic                        g3_top_odd;
  logic [LANES-1:0][6:0]       g3_weight;
  logic [7:0]                  g3_tp_address;
  logic                        g3_tile_last;

  logic                        l3_valid;
  logic [127:0]                l3_data;
  logic [7:0]                  l3_tp_address;
  logic                        l3_tile_last;

  ga_banks u_banks (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_parity  (write_parity),
    .write_address (write_address),
    .write_data    (write_data),
    .write_ready   (write_ready)
  );

  ga_gather u_gather (
    .clk              (clk),
    .rst              (rst),
    .g0_valid         (g0_valid),
    .g0_u             (g0_u),
    .g0_fv            (g0_fv),
    .g0_weight        (g0_weight),
    .g0_top_odd       (g0_top_odd),
    .g0_slot          (g0_slot),
    .g0_module        (g0_module),
    .g0_even_row      (g0_even_row),
    .g0_even_source   (g0_even_source),
    .g0_odd_row       (g0_odd_row),
    .g0_odd_source    (g0_odd_source),
    .g0_step_negative (g0_step_negative),
    .g0_tp_address    (g0_tp_address),
    .g0_tile_last     (g0_tile_last),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .g3_valid         (g3_valid),
    .g3_taps          (g3_taps),
    .g3_fu            (g3_fu),
    .g3_fv            (g3_fv),
    .g3_top_odd       (g3_top_odd),
    .g3_weight        (g3_weight),
    .g3_tp_address    (g3_tp_address),
    .g3_tile_last     (g3_tile_last)
  );

  ga_lanes u_lanes (
    .clk           (clk),
    .rst           (rst),
    .g3_valid      (g3_valid),
    .g3_taps       (g3_taps),
    .g3_fu         (g3_fu),
    .g3_fv         (g3_fv),
    .g3_top_odd    (g3_top_odd),
    .g3_weight     (g3_weight),
    .g3_tp_address (g3_tp_address),
    .g3_tile_last  (g3_tile_last),
    .l3_valid      (l3_valid),
    .l3_data       (l3_data),
    .l3_tp_address (l3_tp_address),
    .l3_tile_last  (l3_tile_last)
  );

  // --------------------------------------------------------------------------
  // Random numbers (xorshift64, seeded from +seed)
  // --------------------------------------------------------------------------
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic longint random_range(longint low, longint high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + longint'(next_random() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [15:0] random_pixel();
    case (random_range(0, 7))
      0:       return 16'hFFFF;
      1:       return 16'h0000;
      2:       return 16'(random_range(65000, 65535));
      default: return 16'(next_random());
    endcase
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int pixel = 0; pixel < 8; pixel++) begin
      word[pixel * 16 +: 16] = random_pixel();
    end
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Reference bank contents (bank = slot*4 + parity*2 + group parity)
  // --------------------------------------------------------------------------
  logic [127:0] shadow [8][256];

  // --------------------------------------------------------------------------
  // Issued groups
  // --------------------------------------------------------------------------
  typedef struct {
    longint                 issue_edge;
    longint                 step;
    longint                 start;
    int                     group;
    logic [LANES-1:0][21:0] u;
    logic [7:0]             fv;
    logic [LANES-1:0][6:0]  weight;
    logic                   top_odd;
    logic                   slot;
    logic [3:0]             module_index;
    logic [1:0]             even_row;
    logic [1:0]             even_source;
    logic [1:0]             odd_row;
    logic [1:0]             odd_source;
    logic [7:0]             tp_address;
    logic                   tile_last;
    logic [127:0]           expected;
  } group_t;

  group_t issued   [$];
  group_t expected [$];

  // --------------------------------------------------------------------------
  // Pixel formula of the specification
  // --------------------------------------------------------------------------
  function automatic longint source_pixel(group_t item, bit odd_row, int column);
    logic [1:0]  source;
    logic [1:0]  row;
    logic        slot;
    int          bank;
    logic [7:0]  address;
    source = odd_row ? item.odd_source : item.even_source;
    row    = odd_row ? item.odd_row : item.even_row;
    if (source == SOURCE_ZERO) begin
      return 0;
    end
    slot    = (source == SOURCE_OTHER) ? ~item.slot : item.slot;
    bank    = int'(slot) * 4 + int'(odd_row) * 2 + ((column >> 3) & 1);
    address = {item.module_index, row, 2'((column >> 4) & 3)};
    return longint'(shadow[bank][address][(column & 7) * 16 +: 16]);
  endfunction

  function automatic logic [127:0] reference_group(group_t item);
    logic [127:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      longint u;
      longint c;
      longint cr;
      longint fu;
      longint fv;
      longint h_even;
      longint h_odd;
      longint h_top;
      longint h_bottom;
      longint vv;
      longint ip;
      longint out;
      u        = item.start + item.step * (8 * item.group + lane);
      c        = (u >> 16) & 63;
      fu       = (u >> 8) & 255;
      cr       = (c + 1 > 63) ? 63 : c + 1;
      fv       = longint'(item.fv);
      h_even   = source_pixel(item, 1'b0, int'(c)) * 256 + fu * (source_pixel(item, 1'b0, int'(cr)) - source_pixel(item, 1'b0, int'(c)));
      h_odd    = source_pixel(item, 1'b1, int'(c)) * 256 + fu * (source_pixel(item, 1'b1, int'(cr)) - source_pixel(item, 1'b1, int'(c)));
      h_top    = item.top_odd ? h_odd : h_even;
      h_bottom = item.top_odd ? h_even : h_odd;
      vv       = h_top * 256 + fv * (h_bottom - h_top);
      ip       = (vv + 32768) >> 16;
      out      = (ip * longint'(item.weight[lane]) + 32) >> 6;
      if (out > 65535) begin
        out = 65535;
      end
      result[lane * 16 +: 16] = 16'(out);
    end
    return result;
  endfunction

  // Banks and addresses that the group must read, from every lane's columns
  function automatic void reference_reads(group_t item, output logic [7:0] enable, output logic [7:0][7:0] address);
    enable  = '0;
    address = '0;
    for (int odd_row = 0; odd_row < 2; odd_row++) begin
      logic [1:0] source;
      logic [1:0] row;
      logic       slot;
      source = odd_row ? item.odd_source : item.even_source;
      row    = odd_row ? item.odd_row : item.even_row;
      slot   = (source == SOURCE_OTHER) ? ~item.slot : item.slot;
      if (source != SOURCE_ZERO) begin
        for (int lane = 0; lane < LANES; lane++) begin
          longint u;
          longint c;
          longint cr;
          int     bank;
          u    = item.start + item.step * (8 * item.group + lane);
          c    = (u >> 16) & 63;
          cr   = (c + 1 > 63) ? 63 : c + 1;
          bank = int'(slot) * 4 + odd_row * 2 + int'((c >> 3) & 1);
          enable[bank]  = 1'b1;
          address[bank] = {item.module_index, row, 2'((c >> 4) & 3)};
          bank = int'(slot) * 4 + odd_row * 2 + int'((cr >> 3) & 1);
          enable[bank]  = 1'b1;
          address[bank] = {item.module_index, row, 2'((cr >> 4) & 3)};
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Random geometry
  // --------------------------------------------------------------------------
  localparam longint UNIT     = 65536;
  localparam longint U_LIMIT  = 64 * UNIT - 1;

  int count_negative;
  int count_unit_step;
  int count_small_step;
  int count_zero_step;
  int count_last_column;
  int count_fv_zero;
  int count_fu_zero;
  int count_zero_source;
  int count_other_source;
  int count_saturated;
  int count_narrow;
  int count_write_stall;
  int count_writes;

  function automatic group_t random_group();
    group_t item;
    longint low;
    longint high;
    case (random_range(0, 9))
      0:       item.step = UNIT;
      1:       item.step = -UNIT;
      2:       item.step = 0;
      3:       item.step = random_range(-255, 255);
      4:       item.step = random_range(-UNIT, -1);
      5:       item.step = random_range(UNIT - 256, UNIT);
      6:       item.step = random_range(-UNIT, -UNIT + 256);
      default: item.step = random_range(-UNIT, UNIT);
    endcase
    low  = (item.step < 0) ? -63 * item.step : 0;
    high = (item.step < 0) ? U_LIMIT : U_LIMIT - 63 * item.step;
    case (random_range(0, 5))
      0:       item.start = high;
      1:       item.start = low;
      2:       item.start = random_range(low, high) & ~longint'(65535);
      3:       item.start = random_range(high - 3 * UNIT > low ? high - 3 * UNIT : low, high);
      default: item.start = random_range(low, high);
    endcase
    if (item.start < low) begin
      item.start = low + (UNIT - (low % UNIT)) % UNIT;
    end
    item.group = int'(random_range(0, 7));
    for (int lane = 0; lane < LANES; lane++) begin
      longint u;
      u = item.start + item.step * (8 * item.group + lane);
      item.u[lane] = 22'(u);
      case (random_range(0, 5))
        0:       item.weight[lane] = 7'd64;
        1:       item.weight[lane] = 7'd127;
        2:       item.weight[lane] = 7'd0;
        default: item.weight[lane] = 7'(random_range(0, 127));
      endcase
    end
    item.fv           = chance(25) ? 8'd0 : 8'(next_random());
    item.top_odd      = 1'(next_random());
    item.slot         = 1'(next_random());
    item.module_index = 4'(next_random());
    item.even_row     = 2'(next_random());
    item.odd_row      = 2'(next_random());
    case (random_range(0, 5))
      0:       item.even_source = SOURCE_ZERO;
      1:       item.even_source = SOURCE_OTHER;
      default: item.even_source = SOURCE_CURRENT;
    endcase
    case (random_range(0, 7))
      0:       item.odd_source = SOURCE_ZERO;
      1:       item.odd_source = SOURCE_OTHER;
      default: item.odd_source = SOURCE_CURRENT;
    endcase
    item.tp_address = 8'(next_random());
    item.tile_last  = 1'(next_random());
    return item;
  endfunction

  function automatic void count_group(group_t item);
    longint first_group;
    longint last_group;
    first_group = 99;
    last_group  = -1;
    if (item.step < 0) count_negative++;
    if (item.step == UNIT || item.step == -UNIT) count_unit_step++;
    if (item.step != 0 && item.step > -UNIT && item.step < UNIT) count_small_step++;
    if (item.step == 0) count_zero_step++;
    if (item.fv == 0) count_fv_zero++;
    if (item.even_source == SOURCE_ZERO || item.odd_source == SOURCE_ZERO) count_zero_source++;
    if (item.even_source == SOURCE_OTHER) count_other_source++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (item.u[lane][21:16] == 6'd63) count_last_column++;
      if (item.u[lane][15:8] == 8'd0) count_fu_zero++;
      if (item.expected[lane * 16 +: 16] == 16'hFFFF && item.weight[lane] > 64) count_saturated++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      longint c;
      longint cr;
      c  = longint'(item.u[lane][21:16]);
      cr = (c + 1 > 63) ? 63 : c + 1;
      if ((c >> 3) < first_group) first_group = c >> 3;
      if ((cr >> 3) > last_group) last_group = cr >> 3;
    end
    if (first_group == last_group) count_narrow++;
  endfunction

  // --------------------------------------------------------------------------
  // Checks at every rising edge
  // --------------------------------------------------------------------------
  longint edge_count;
  bit     write_done;
  int     errors;
  int     checked;

  task automatic report_error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, text);
    end
  endtask

  always @(posedge clk) begin
    logic [7:0]      reference_enable;
    logic [7:0][7:0] reference_address;
    edge_count++;

    // Bank reads of the group issued two edges ago
    if (issued.size() > 0 && issued[0].issue_edge + 2 == edge_count) begin
      group_t item;
      item = issued.pop_front();
      reference_reads(item, reference_enable, reference_address);
      if (read_enable !== reference_enable) begin
        report_error($sformatf("read_enable %b, expected %b", read_enable, reference_enable));
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (reference_enable[bank] && read_address[bank] !== reference_address[bank]) begin
          report_error($sformatf("bank %0d address %h, expected %h", bank, read_address[bank], reference_address[bank]));
        end
      end
      item.expected = reference_group(item);
      count_group(item);
      expected.push_back(item);
    end else if (!rst && read_enable !== 8'd0) begin
      report_error($sformatf("read_enable %b without a group", read_enable));
    end

    // Accepted write
    write_done = write_valid && write_ready;
    if (write_valid && write_ready) begin
      shadow[{write_slot, write_parity, 1'b0}][write_address] = write_data[127:0];
      shadow[{write_slot, write_parity, 1'b1}][write_address] = write_data[255:128];
      count_writes++;
    end
    if (write_valid && !write_ready) begin
      count_write_stall++;
    end
  end

  // --------------------------------------------------------------------------
  // Results, seven edges after the group's coordinate register
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (!rst && l3_valid) begin
      if (expected.size() == 0) begin
        report_error("l3_valid without a group");
      end else begin
        group_t item;
        item = expected.pop_front();
        checked++;
        if (item.issue_edge + 7 != edge_count) begin
          report_error($sformatf("latency %0d, expected 7", edge_count - item.issue_edge));
        end
        if (l3_data !== item.expected) begin
          report_error($sformatf("l3_data %h, expected %h (s %0d, u0 %0d, group %0d)", l3_data, item.expected, item.step, item.start, item.group));
        end
        if (l3_tp_address !== item.tp_address || l3_tile_last !== item.tile_last) begin
          report_error("sideband mismatch");
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic drive_idle();
    g0_valid         = 1'b0;
    g0_u             = 'x;
    g0_fv            = 'x;
    g0_weight        = 'x;
    g0_top_odd       = 1'bx;
    g0_slot          = 1'bx;
    g0_module        = 'x;
    g0_even_row      = 'x;
    g0_even_source   = 'x;
    g0_odd_row       = 'x;
    g0_odd_source    = 'x;
    g0_step_negative = 1'bx;
    g0_tp_address    = 'x;
    g0_tile_last     = 1'bx;
  endtask

  task automatic drive_group(group_t item);
    g0_valid         = 1'b1;
    g0_u             = item.u;
    g0_fv            = item.fv;
    g0_weight        = item.weight;
    g0_top_odd       = item.top_odd;
    g0_slot          = item.slot;
    g0_module        = item.module_index;
    g0_even_row      = item.even_row;
    g0_even_source   = item.even_source;
    g0_odd_row       = item.odd_row;
    g0_odd_source    = item.odd_source;
    g0_step_negative = item.step < 0;
    g0_tp_address    = item.tp_address;
    g0_tile_last     = item.tile_last;
  endtask

  task automatic drive_write(int pair, int address);
    write_valid   = 1'b1;
    write_slot    = 1'(pair >> 1);
    write_parity  = 1'(pair);
    write_address = 8'(address);
    write_data    = {random_word(), random_word()};
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("groups=%d", groups)) groups = 40000;
    if (!$value$plusargs("issue=%d", issue_percent)) issue_percent = 85;
    if (!$value$plusargs("write=%d", write_percent)) write_percent = 60;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    void'(next_random());
    edge_count = 0;
    errors     = 0;
    checked    = 0;

    drive_idle();
    write_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Fill every bank through the write port
    for (int pair = 0; pair < 4; pair++) begin
      for (int address = 0; address < 256; address++) begin
        drive_write(pair, address);
        @(negedge clk);
      end
    end
    write_valid = 1'b0;
    @(negedge clk);

    // Groups with writes alongside
    for (int issued_count = 0; issued_count < groups; ) begin
      if (write_done) begin
        write_valid = 1'b0;
      end
      if (!write_valid && chance(write_percent)) begin
        drive_write(int'(random_range(0, 3)), int'(random_range(0, 255)));
      end
      if (chance(issue_percent)) begin
        group_t item;
        item            = random_group();
        item.issue_edge = edge_count;
        drive_group(item);
        issued.push_back(item);
        issued_count++;
      end else begin
        drive_idle();
      end
      @(negedge clk);
    end
    drive_idle();
    write_valid = 1'b0;
    repeat (12) @(negedge clk);

    // Summary
    $display("checked groups      %0d", checked);
    $display("writes / stalls     %0d / %0d", count_writes, count_write_stall);
    $display("s < 0               %0d", count_negative);
    $display("abs(s) = 1          %0d", count_unit_step);
    $display("0 < abs(s) < 1      %0d", count_small_step);
    $display("s = 0               %0d", count_zero_step);
    $display("lanes at c = 63     %0d", count_last_column);
    $display("lanes at fu = 0     %0d", count_fu_zero);
    $display("fv = 0              %0d", count_fv_zero);
    $display("zero source         %0d", count_zero_source);
    $display("seam source OTHER   %0d", count_other_source);
    $display("one-group window    %0d", count_narrow);
    $display("saturated lanes     %0d", count_saturated);
    if (checked != groups) begin
      report_error($sformatf("%0d groups checked of %0d", checked, groups));
    end
    if (count_negative == 0 || count_unit_step == 0 || count_small_step == 0 || count_last_column == 0 ||
        count_fv_zero == 0 || count_zero_source == 0 || count_other_source == 0 || count_saturated == 0 ||
        count_write_stall == 0 || count_narrow == 0) begin
      report_error("a required case was not reached");
    end
    if (errors == 0) begin
      $display("PASS tb_datapath seed %0d", seed);
      $finish;
    end else begin
      $display("FAIL tb_datapath seed %0d, %0d errors", seed, errors);
      $fatal(1, "tb_datapath failed");
    end
  end

endmodule
