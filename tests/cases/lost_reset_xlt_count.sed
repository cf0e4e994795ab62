# the translated buffer's count loses its reset, which leaves xlt_valid unknown after reset
/^[[:space:]]*xlt_count <= '0;$/d
