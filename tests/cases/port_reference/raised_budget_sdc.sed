# A copy of the top's func constraints with the output budget of the core's scan ports raised from 3.7 ns to 8.0 ns,
# which leaves 0.333 ns of the 8.333 ns period for the launching register's clock to output and the way to the port,
# less than any output path of the top takes. Flat timing must fail.
s#^set_output_delay {\*}\$core_reference -max 3.7 \$core_scan_outputs$#set_output_delay {*}$core_reference -max 8.0 $core_scan_outputs#
