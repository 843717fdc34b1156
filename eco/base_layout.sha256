# sha256 of build/final/tsu.def of release 1.3, the base of the metal-only ECOs
