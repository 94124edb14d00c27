# hand-off LEF fault: pin ec_last renamed ec_lst, so the GDS holds no label of that name
/^  PIN ec_last$/ { print "  PIN ec_lst"; renamed = 1; next }
/^  END ec_last$/ { print "  END ec_lst"; next }
{ print }
END { if (!renamed) { print "lef_pin_renamed.awk: no pin ec_last" > "/dev/stderr"; exit 1 } }
