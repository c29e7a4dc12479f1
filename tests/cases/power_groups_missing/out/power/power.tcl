set ::so::spef "/missing/typ_1p20V_25C.spef"
