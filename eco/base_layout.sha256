# sha256 of build/final/tsu.def of release 2.2 (release 2.0's outline and pins), the base of the metal-only changes that follow it
3991d1f08ea767a3952a1377e44ecfd482b0ab15be5a2c187d603ba0f7fd992e  build/final/tsu.def
