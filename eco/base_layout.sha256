# sha256 of build/final/tsu.def of release 2.0, the base of the metal-only changes that follow it
06106e41e62b019ffdddb53dac07e6908d76ba45d2f16daca00a94fbe8a15ec7  build/final/tsu.def
