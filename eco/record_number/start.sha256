4c3274fb24631544ea6e88ef6d30391fc9f3bcb8ad5d0f2fd0e3f01336061267  sunfish_trk.gds
