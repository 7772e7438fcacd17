# Engine power grid
#
# Rails on M1 and M2, vertical M5 and horizontal M6 straps, and the M6 straps
# are the supply pins. The cluster drops vertical M7 straps over each engine
# and joins these pins at every crossing, which also works for the mirrored
# copies.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name engine -voltage_domains CORE -pins M6
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The default via arrays set V2 to V5 cuts 34 nm apart, which the 33 nm rule
# allows; only vias up to M7 need a wider cut pitch.
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}

# The SRAMs' supply pins are horizontal M4 bars across the whole macro. Each
# macro gets its own M5 straps over it, down to those bars and up to the
# engine's M6 straps. Over the SRAMs they stand 5.4 um apart as over the
# cells, because the macros' pin wires run over them on M5 and a grid twice as
# dense cost those wires tracks at the pin edges.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_128x64 fakeram7_64x256}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# A PHV bank draws 7.7 mW (two clock pins) through a macro 8.36 um wide, where
# that pitch leaves a single pair of straps and the bank dropped 1.5%. Five
# pairs 1.62 um apart serve it.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_64x64}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 0.81
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
