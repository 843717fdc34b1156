# sha256 of build/final/tsu.def of release 1.3, the base of the metal-only ECOs
01f7f1e12192152d6724ea9eb097f8dd8678b8d194952759a67a68bcec3c42fa  build/final/tsu.def
