// Four ways of a bank: tag and core-valid macros, their compare, core-valid select and write data.
module dir_way_group (
  input  logic         clk,
  input  logic         test_mode,

  // MACRO ACCESS
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic         write_zero,      // reset walk

  // L STAGE LOOKUP
  input  logic         l_valid,         // pass in L, loads the registered words
  input  logic [28:0]  l_tag,
  input  logic [4:0]   l_core,
  output logic [3:0]   way_valid,
  output logic [3:0]   way_hit,
  output logic [1:0]   hit_state,       // state of the hit way, zero without a hit here
  output logic         hit_has_core,    // requester is in the hit way's vector
  output logic         hit_others,      // another core is in the hit way's vector
  output logic [3:0]   cv_nonempty,

  // REGISTERED WORDS FOR W
  output logic [127:0] w_tag_word,
  output logic [127:0] w_cv_word,

  // W STAGE WRITE DATA
  input  logic [1:0]   w_way,
  input  logic [30:0]  w_new_entry,     // {state, tag} of the written way
  input  logic [31:0]  w_new_cv
);

  logic [127:0] tag_rdata;
  logic [127:0] cv_rdata;
  logic [127:0] tag_wdata;
  logic [127:0] cv_wdata;

  // MACROS
  dir_sram_256x128 u_tag_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  dir_sram_256x128 u_cv_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (cv_wdata),
    .rdata (cv_rdata)
  );

  // COMPARE
  // The parity bit is checked in W from the registered words.
  logic [3:0] core_bit;
  logic [3:0] other_bits;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      logic [30:0] entry;
      logic [31:0] vector;
      logic [31:0] others;
      entry = tag_rdata[way*32 +: 31];
      vector = cv_rdata[way*32 +: 32];
      others = vector;
      others[l_core] = 1'b0;
      way_valid[way] = |entry[30:29];
      way_hit[way] = way_valid[way] & (entry[28:0] == l_tag);
      cv_nonempty[way] = |vector;
      core_bit[way] = vector[l_core];
      other_bits[way] = |others;
    end
  end

  // HIT SELECT
  always_comb begin
    hit_state = 2'd0;
    for (int way = 0; way < 4; way++) begin
      hit_state = hit_state | ({2{way_hit[way]}} & tag_rdata[way*32+29 +: 2]);
    end
  end

  assign hit_has_core = |(way_hit & core_bit);
  assign hit_others = |(way_hit & other_bits);

  // REGISTERED WORDS
  // Read data is valid only in L, so W works from these copies.
  logic l_clk;

  dir_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (l_valid),
    .test_enable (test_mode),
    .gclk        (l_clk)
  );

  always_ff @(posedge l_clk) begin
    w_tag_word <= tag_rdata;
    w_cv_word <= cv_rdata;
  end

  // WRITE DATA
  // The whole word is rewritten, with fresh parity on every way.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      logic [30:0] entry;
      if (w_way == 2'(way)) begin
        entry = w_new_entry;
        cv_wdata[way*32 +: 32] = w_new_cv;
      end
      else begin
        entry = w_tag_word[way*32 +: 31];
        cv_wdata[way*32 +: 32] = w_cv_word[way*32 +: 32];
      end
      tag_wdata[way*32 +: 32] = {^entry, entry};
    end
    if (write_zero) begin
      tag_wdata = '0;
      cv_wdata = '0;
    end
  end

endmodule
