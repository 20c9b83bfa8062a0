// ===========================================================================
// sre_sram_faulty.sv  SRAM macro model with one injectable fault
// ===========================================================================

`timescale 1ns / 1ps

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [0:1023];
  logic [63:0] read_word;

  assign A_DOUT = read_word;

  // ---------------------------------------------------------------------------
  // Fault selection
  // ---------------------------------------------------------------------------

  // One instance takes the fault, the one whose path contains
  // ".<fault_instance>.", with +fault=CLASS +fault_address=A +fault_bit=B.
  //
  //   CLASS            cells                            effect
  //   stuck_at_0       bit B of word A                  always holds 0
  //   stuck_at_1       bit B of word A                  always holds 1
  //   transition_rise  bit B of word A                  a write cannot take it from 0 to 1
  //   transition_fall  bit B of word A                  a write cannot take it from 1 to 0
  //   address_line_1   address bit B (0 to 9)           held at 1 in the decoder, so
  //                                                     A and A | 2**B reach one word
  //   address_open     word A                           unreachable, writes are lost
  //                                                     and reads return zero
  //   coupling_bits    bits B and B + 1 of word A       idempotent <rise; 1>, a write
  //                                                     that raises bit B sets bit B + 1
  //   coupling_words   bit B of words A and A + 1       state <1; 0>, while the cell of
  //                                                     word A holds 1 the cell of
  //                                                     word A + 1 holds 0
  //
  // The coupling faults within one word take the aggressor bit G from
  // +fault_aggressor=G, and bit B is the victim.
  //
  //   CLASS              effect on bit B of word A
  //   inversion_rise     <rise; invert>   G rises
  //   inversion_fall     <fall; invert>   G falls
  //   idempotent_rise_0  <rise; 0>        G rises
  //   idempotent_rise_1  <rise; 1>        G rises
  //   idempotent_fall_0  <fall; 0>        G falls
  //   idempotent_fall_1  <fall; 1>        G falls
  //   state_0_0          <0; 0>           G holds 0 after the write
  //   state_0_1          <0; 1>           G holds 0 after the write
  //   state_1_0          <1; 0>           G holds 1 after the write
  //   state_1_1          <1; 1>           G holds 1 after the write
  //
  // Every write drives all 64 bits of the word. A victim written with a
  // value other than the one it holds takes that value. Only a victim
  // written with the value it holds shows the effect, and only where the
  // same write sensitizes the fault.

  string       fault_class     = "";
  string       fault_instance  = "";
  int          fault_address   = 0;
  int          fault_bit       = 0;
  int          fault_aggressor = -1;
  bit          within_word     = 1'b0;
  bit          armed           = 1'b0;

  function automatic bit path_has(string path, string name);
    string part;
    part = {".", name, "."};
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    void'($value$plusargs("fault=%s", fault_class));
    void'($value$plusargs("fault_instance=%s", fault_instance));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_aggressor=%d", fault_aggressor));

    if (fault_class != "" && fault_instance != "" && path_has({path, "."}, fault_instance)) begin
      case (fault_class)
        "stuck_at_0", "stuck_at_1", "transition_rise", "transition_fall", "address_open":
          armed = fault_bit >= 0 && fault_bit < 64 && fault_address >= 0 && fault_address < 1024;
        "address_line_1":
          armed = fault_bit >= 0 && fault_bit < 10;
        "coupling_bits":
          armed = fault_bit >= 0 && fault_bit < 63 && fault_address >= 0 && fault_address < 1024;
        "coupling_words":
          armed = fault_bit >= 0 && fault_bit < 64 && fault_address >= 0 && fault_address < 1023;
        "inversion_rise", "inversion_fall",
        "idempotent_rise_0", "idempotent_rise_1", "idempotent_fall_0", "idempotent_fall_1",
        "state_0_0", "state_0_1", "state_1_0", "state_1_1": begin
          within_word = 1'b1;
          armed = fault_bit >= 0 && fault_bit < 64 && fault_aggressor >= 0 && fault_aggressor < 64
                  && fault_aggressor != fault_bit && fault_address >= 0 && fault_address < 1024;
        end
        default:
          $fatal(1, "%s: unknown fault class %s", path, fault_class);
      endcase
      if (!armed && within_word)
        $fatal(1, "%s: %s at word %0d from bit %0d to bit %0d needs two different bits of the word",
               path, fault_class, fault_address, fault_aggressor, fault_bit);
      if (!armed) $fatal(1, "%s: %s at word %0d bit %0d is outside the array",
                         path, fault_class, fault_address, fault_bit);
      if (within_word)
        $display("fault: %s at word %0d from bit %0d to bit %0d in %s",
                 fault_class, fault_address, fault_aggressor, fault_bit, path);
      else
        $display("fault: %s at word %0d bit %0d in %s", fault_class, fault_address, fault_bit, path);
    end

    if (armed && fault_class == "stuck_at_0") memory[fault_address][fault_bit] = 1'b0;
    if (armed && fault_class == "stuck_at_1") memory[fault_address][fault_bit] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Decoder
  // ---------------------------------------------------------------------------

  function automatic logic [9:0] decode(logic [9:0] address);
    if (armed && fault_class == "address_line_1") address[fault_bit] = 1'b1;
    return address;
  endfunction

  function automatic bit reaches_word(logic [9:0] address);
    return !(armed && fault_class == "address_open" && address == 10'(fault_address));
  endfunction

  // ---------------------------------------------------------------------------
  // Cell faults on a write
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] stored(logic [9:0] word, logic [63:0] old_word, logic [63:0] new_word);
    bit rise;
    bit fall;
    bit held;
    if (!armed || word != 10'(fault_address)) return new_word;

    // Aggressor and victim of the coupling within one word
    if (within_word) begin
      rise = old_word[fault_aggressor] === 1'b0 && new_word[fault_aggressor] === 1'b1;
      fall = old_word[fault_aggressor] === 1'b1 && new_word[fault_aggressor] === 1'b0;
      held = old_word[fault_bit] === new_word[fault_bit] && !$isunknown(new_word[fault_bit]);
    end

    case (fault_class)
      "stuck_at_0": new_word[fault_bit] = 1'b0;
      "stuck_at_1": new_word[fault_bit] = 1'b1;
      "transition_rise":
        if (old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1) new_word[fault_bit] = 1'b0;
      "transition_fall":
        if (old_word[fault_bit] === 1'b1 && new_word[fault_bit] === 1'b0) new_word[fault_bit] = 1'b1;
      "coupling_bits":
        if (old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1) new_word[fault_bit + 1] = 1'b1;
      "inversion_rise":    if (held && rise) new_word[fault_bit] = ~new_word[fault_bit];
      "inversion_fall":    if (held && fall) new_word[fault_bit] = ~new_word[fault_bit];
      "idempotent_rise_0": if (held && rise) new_word[fault_bit] = 1'b0;
      "idempotent_rise_1": if (held && rise) new_word[fault_bit] = 1'b1;
      "idempotent_fall_0": if (held && fall) new_word[fault_bit] = 1'b0;
      "idempotent_fall_1": if (held && fall) new_word[fault_bit] = 1'b1;
      "state_0_0": if (held && new_word[fault_aggressor] === 1'b0) new_word[fault_bit] = 1'b0;
      "state_0_1": if (held && new_word[fault_aggressor] === 1'b0) new_word[fault_bit] = 1'b1;
      "state_1_0": if (held && new_word[fault_aggressor] === 1'b1) new_word[fault_bit] = 1'b0;
      "state_1_1": if (held && new_word[fault_aggressor] === 1'b1) new_word[fault_bit] = 1'b1;
      default: ;
    endcase
    return new_word;
  endfunction

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  // A_DLY only trims internal timing. The BIST port is tied off in this
  // design, so an enabled BIST port is reported instead of modelled.
  always @(posedge A_CLK) begin
    logic [9:0]  word;
    logic [63:0] written;

    if (A_BIST_EN === 1'b1) $error("%m: BIST port enabled, which this model does not support");

    word    = decode(A_ADDR);
    written = (A_DIN & A_BM) | (memory[word] & ~A_BM);

    if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
      // The coupling within one word is defined for writes of the whole word
      if (armed && within_word && word == 10'(fault_address) && A_BM !== '1)
        $error("%m: write of word %0d with bit mask %h, which the coupling model does not cover",
               word, A_BM);
      if (reaches_word(A_ADDR)) begin
        memory[word] = stored(word, memory[word], written);
        if (armed && fault_class == "coupling_words" && memory[fault_address][fault_bit] === 1'b1)
          memory[fault_address + 1][fault_bit] = 1'b0;
      end
      if (A_REN === 1'b1) read_word <= written;
    end else if (A_MEN === 1'b1 && A_REN === 1'b1) begin
      read_word <= reaches_word(A_ADDR) ? memory[word] : 64'd0;
    end
  end

endmodule
