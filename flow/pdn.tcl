# ==============================================================
# pdn.tcl  Power grid from M1 rails to M9 pins
# ==============================================================

# --------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Core grid
# --------------------------------------------------------------

# M1 and M2 rails follow the rows, and M5 crosses every macro's M4
# supply bars. M5 straps are thin, so M6 and M7 meet at every 5.4 um
# and no run on M5 or M6 to the mesh is longer than 5.4 um. M8 and M9
# carry only supply, with the block's pins on M9. The straps take about
# an eighth of M6 and a fifth of M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5   -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.5   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.5   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# A direct M5-to-M8 stack leaves M6 pads 1.6 um tall, over the M6
# width limit, and M7 pads too narrow to enclose V7, so every layer
# joins the next. The default via arrays break the deck's cut spacing
# above M5: V6 and V7 cuts need a pitch of 0.078 um and V8 cuts 0.114 um.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------

# Macros are joined where M5 straps cross their M4 supply bars. An
# 8.36 um macro meets only one or two of the core's straps, so each
# macro gets M5 straps of its own at half the pitch, joined to M6.
# Only R0 and MY are used.
define_pdn_grid -name macros -macro -voltage_domains CORE -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
