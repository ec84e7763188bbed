1ce092c04229a29671a5f748d1d3456c41096353ea4d82b31578eb6efaa4f09c  sunfish_trk.gds
