# A copy of the top's func constraints with the output budget of the core's scan ports raised from 3.7 ns
# to 5.8 ns, past the 2.087 ns setup slack of scan_out[1] at the slow corner. Flat timing must fail.
s#^set_output_delay {\*}\$core_reference -max 3.7 \$core_scan_outputs$#set_output_delay {*}$core_reference -max 5.8 $core_scan_outputs#
