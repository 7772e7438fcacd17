# Cluster power grid: spine rails and straps up to an M8 and M9 mesh, M7 down to the engines

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry no signals, so they are a dense mesh: 1.6 um straps with the 1.0 um
# spacing that wide straps need, a pair every 5.2 um. The bumps land on the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

# Cut pitches keep the V6, V7 and V8 arrays within the kit's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines
# M6 runs horizontally in the engine and in the cluster, and the south copies are mirrored,
# so the vertical M7 straps reach every engine M6 pin where they cross it.
define_pdn_grid -name engines -macro -cells prs_engine -voltage_domains CORE
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

# Register files
# A file draws about 11 mA through its eighteen M4 rails of each net, and with
# only the core's M5 straps (one or two a file) the drop through the vias was
# 20 mV. Straps of their own every 1.8 um give each rail four or five vias.
define_pdn_grid -name regfiles -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.4
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
