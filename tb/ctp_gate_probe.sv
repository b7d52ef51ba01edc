// =============================================================================
// ctp_gate_probe.sv : pulse probe on every clock gate cell
// =============================================================================

module ctp_gate_probe (
  input wire GCLK
);

  int index;

  initial begin
    index = ctp_probe_pkg::gate_register($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    if (index >= 0 && index < ctp_probe_pkg::MAX_GATES) begin
      ctp_probe_pkg::gate_pulsed[index] = 1'b1;
    end
  end

endmodule

// Every clock gate cell
bind ICGx1_ASAP7_75t_R ctp_gate_probe u_gate_probe (.GCLK(GCLK));
