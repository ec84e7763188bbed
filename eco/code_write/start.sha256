11cfc9d77fa910208bdbe38aeb67e953e00ff2808dbc83385046e16b3a20078d  sunfish_trk.gds
