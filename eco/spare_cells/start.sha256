2fc415f4535e08f10dd3fd39481edd4d22389c646f0a38b1fc5a586cfba27a3c  build/eco/lane_reset_status/final/iqi.def
