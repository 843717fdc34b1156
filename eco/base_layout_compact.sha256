# sha256 of build/compact/final/tsu.def of release 2.2's compact layout, the base of the metal-only changes that follow it
0b329b9156a64df979217fc1f24c58659e1c1523bf8886f04602bdec3feaf2cd  build/compact/final/tsu.def
