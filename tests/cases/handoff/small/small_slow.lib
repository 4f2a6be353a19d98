library (small_slow) {
  cell ("small") {
  }
}
