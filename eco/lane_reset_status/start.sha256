683474c89afa73a6f9bf5029702f73232b2c1a654626983e619da2a0618b2911  build/iqi/final/iqi.def
