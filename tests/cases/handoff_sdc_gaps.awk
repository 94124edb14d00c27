# ec_last loses its output delays and fs_ready is misspelt
/^set_output_delay/ { sub(/ ec_last /, " ") }
/^set_input_delay/ { sub(/fs_ready/, "fs_redy") }
{ print }
