* ===========================================================================
* decap_capacitance.sp  Capacitance of the kit's decap cells at 1.2 V
* ===========================================================================

.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

* Supply at 1.2 V with a small signal on top, one cell on each
V4 vdd4 0 DC 1.2 AC 1
X4 vdd4 0 sg13g2_decap_4
V8 vdd8 0 DC 1.2 AC 1
X8 vdd8 0 sg13g2_decap_8

.control
ac lin 1 1e6 1e6
let c4 = imag(-i(V4)) / (2 * pi * 1e6)
let c8 = imag(-i(V8)) / (2 * pi * 1e6)
echo "decap_capacitance: sg13g2_decap_4 $&c4 F"
echo "decap_capacitance: sg13g2_decap_8 $&c8 F"
.endc
.end
